// -----------------------------------------------------------------------------
// netlist_patch.v
// ECO 2 health flags on spare cells
// -----------------------------------------------------------------------------

// Every instance is a spare cell of the derivative, named as in its spare
// map. Inputs that the function leaves unused are tied to the cluster's
// TIELO (1'b0). A flag flop holds the flag itself, so its QN carries the
// complement, as on every flop of the block.

module eco2_patch (
  input  wire [3:0] health_masked,
  input  wire [3:0] write_data_n,
  input  wire       write_flags_n,
  input  wire       reset_n_south,
  input  wire       reset_n_north,
  input  wire       executing,
  input  wire       global_hit,
  input  wire       address_2,
  input  wire       address_3,
  input  wire       opcode_0_n,
  input  wire       opcode_1_n,
  input  wire       address_0_n,
  input  wire       address_1_n,
  input  wire [3:0] response_next,
  input  wire       clock_south,
  input  wire       clock_north,
  input  wire       scan_enable_south,
  input  wire       scan_enable_north,
  input  wire [2:0] chain_tail,
  output wire [3:0] response_data,
  output wire [2:0] chain_out
);

  wire [3:0] flag_n;
  wire [3:0] flag;
  wire [3:0] flag_next;
  wire       read_request;
  wire       read_flags;

  // ---------------------------------------------------------------------------
  // Flags 0 and 1, cluster 19
  // ---------------------------------------------------------------------------

  OA331x1_ASAP7_75t_L spare_19_OA331x1_0 (.A1(health_masked[0]), .A2(flag[0]), .A3(1'b0),
                                          .B1(health_masked[0]), .B2(write_data_n[0]), .B3(write_flags_n),
                                          .C1(reset_n_south), .Y(flag_next[0]));
  OA332x1_ASAP7_75t_L spare_19_OA332x1_0 (.A1(health_masked[1]), .A2(flag[1]), .A3(1'b0),
                                          .B1(health_masked[1]), .B2(write_data_n[1]), .B3(write_flags_n),
                                          .C1(reset_n_south), .C2(1'b0), .Y(flag_next[1]));
  SDFHx1_ASAP7_75t_L  spare_19_SDFHx1_0  (.CLK(clock_south), .D(flag_next[0]), .SE(scan_enable_south),
                                          .SI(chain_tail[0]), .QN(flag_n[0]));
  SDFHx1_ASAP7_75t_L  spare_19_SDFHx1_1  (.CLK(clock_south), .D(flag_next[1]), .SE(scan_enable_south),
                                          .SI(flag_n[0]), .QN(flag_n[1]));
  INVx1_ASAP7_75t_L   spare_19_INVx1_0   (.A(flag_n[0]), .Y(flag[0]));
  INVx1_ASAP7_75t_L   spare_19_INVx1_1   (.A(flag_n[1]), .Y(flag[1]));

  // ---------------------------------------------------------------------------
  // Flags 2 and 3, cluster 20
  // ---------------------------------------------------------------------------

  OA331x1_ASAP7_75t_L spare_20_OA331x1_0 (.A1(health_masked[2]), .A2(flag[2]), .A3(1'b0),
                                          .B1(health_masked[2]), .B2(write_data_n[2]), .B3(write_flags_n),
                                          .C1(reset_n_north), .Y(flag_next[2]));
  OA332x1_ASAP7_75t_L spare_20_OA332x1_0 (.A1(health_masked[3]), .A2(flag[3]), .A3(1'b0),
                                          .B1(health_masked[3]), .B2(write_data_n[3]), .B3(write_flags_n),
                                          .C1(reset_n_north), .C2(1'b0), .Y(flag_next[3]));
  SDFHx1_ASAP7_75t_L  spare_20_SDFHx1_0  (.CLK(clock_north), .D(flag_next[2]), .SE(scan_enable_north),
                                          .SI(chain_tail[1]), .QN(flag_n[2]));
  SDFHx1_ASAP7_75t_L  spare_20_SDFHx1_1  (.CLK(clock_north), .D(flag_next[3]), .SE(scan_enable_north),
                                          .SI(chain_tail[2]), .QN(flag_n[3]));
  INVx1_ASAP7_75t_L   spare_20_INVx1_0   (.A(flag_n[2]), .Y(flag[2]));
  INVx1_ASAP7_75t_L   spare_20_INVx1_1   (.A(flag_n[3]), .Y(flag[3]));

  // ---------------------------------------------------------------------------
  // Read decode of DESKEW_FLAGS, cluster 20
  // ---------------------------------------------------------------------------

  // Synthesis left no net for a read of DESKEW_FLAGS, so it is built from the
  // request register: executing, opcode READ, aligned, global, word 3.
  AND4x1_ASAP7_75t_L  spare_20_AND4x1_0  (.A(opcode_0_n), .B(opcode_1_n), .C(address_0_n), .D(address_1_n),
                                          .Y(read_request));
  AND5x1_ASAP7_75t_L  spare_20_AND5x1_0  (.A(executing), .B(global_hit), .C(address_2), .D(address_3),
                                          .E(read_request), .Y(read_flags));

  // ---------------------------------------------------------------------------
  // Read data, bits 12 and 14 in cluster 20, 13 and 15 in cluster 21
  // ---------------------------------------------------------------------------

  // Bits 15:12 of every older read are zero on a read of DESKEW_FLAGS, so the
  // flag is ORed into the response register's next state.
  AO21x1_ASAP7_75t_L  spare_20_AO21x1_0  (.A1(read_flags), .A2(flag[0]), .B(response_next[0]), .Y(response_data[0]));
  AO221x1_ASAP7_75t_L spare_20_AO221x1_0 (.A1(read_flags), .A2(flag[2]), .B1(1'b0), .B2(1'b0), .C(response_next[2]),
                                          .Y(response_data[2]));
  AO21x1_ASAP7_75t_L  spare_21_AO21x1_0  (.A1(read_flags), .A2(flag[1]), .B(response_next[1]), .Y(response_data[1]));
  AO221x1_ASAP7_75t_L spare_21_AO221x1_0 (.A1(read_flags), .A2(flag[3]), .B1(1'b0), .B2(1'b0), .C(response_next[3]),
                                          .Y(response_data[3]));

  // ---------------------------------------------------------------------------
  // Chain ends
  // ---------------------------------------------------------------------------

  // Chain 0 takes flags 0 and 1, chains 1 and 2 one flag each.
  assign chain_out[0] = flag_n[1];
  assign chain_out[1] = flag_n[2];
  assign chain_out[2] = flag_n[3];

endmodule
