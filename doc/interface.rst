.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and transfer rules
.. ----------------------------------------------------------------------------

=====================================
Mangerton-FEC interface specification
=====================================

1. Ports
========

Every port of ``mangerton_fec`` is listed below by edge. Directions are seen
from the block. The domain names the clock that launches or captures the
port. A budget is the delay allowed outside the block.

.. table:: Ports

   ========================== ===== ====== ========= ===============================================
   Port                       Dir   Edge   Domain    Description
   ========================== ===== ====== ========= ===============================================
   ``phy_rx_data[199:0]``     in    west   link      Five 10-bit symbols per link, link k at bits
                                                     ``[50k+49:50k]``. Input delay 40% of the link
                                                     period from the ``phy_word_clk`` pin
   ``phy_rx_valid[3:0]``      in    west   link      Receiver k is up. A level, not a word strobe
   ``phy_word_clk``           out   west   link      Forwarded link clock for the PHY's retiming
                                                     FIFOs. The PHY launches one word per rising edge
   ``rst_link_n``             in    west   async     Reset of the link domain, active low
   ``clk_fab_hi``             in    south  \-        1.0 GHz fabric clock, link clock at high rate
   ``clk_fab_lo``             in    south  \-        500 MHz fabric clock, link clock at low rate
   ``bundle_out_data[255:0]`` out   east   core      Lane k at bits ``[64k+63:64k]``. 550 ps
   ``bundle_out_lanes[3:0]``  out   east   core      Lanes that carry data in this word. 550 ps
   ``bundle_out_marker``      out   east   core      This word is the first word of a frame. 550 ps
   ``bundle_out_valid``       out   east   core      Word valid. 550 ps
   ``bundle_out_ready``       in    east   core      Receiver takes the word. 550 ps
   ``cfg_req_data[63:0]``     in    east   core      Configuration request beat. 500 ps
   ``cfg_req_valid``          in    east   core      Request valid. 500 ps
   ``cfg_req_ready``          out   east   core      Request accepted. 500 ps
   ``cfg_rsp_data[63:0]``     out   east   core      Configuration response beat. 500 ps
   ``cfg_rsp_valid``          out   east   core      Response valid. 500 ps
   ``cfg_rsp_ready``          in    east   core      Receiver takes the response. 500 ps
   ``clk_core``               in    east   \-        1.0 GHz core clock
   ``rst_core_n``             in    east   async     Reset of the core domain, active low
   ``link_mask[3:0]``         out   north  core      Link k must not be used by the sprayer. 550 ps
   ``rate_sel``               in    north  async     1 selects high rate, 0 low rate. Static between
                                                     switches
   ``scan_mode``              in    north  static    1 in scan shift and capture
   ``scan_clk``               in    north  \-        100 MHz scan clock
   ``scan_en``                in    north  scan      Scan shift enable
   ``scan_in[15:0]``          in    north  scan      Scan chain inputs
   ``scan_out[15:0]``         out   north  scan      Scan chain outputs
   ========================== ===== ====== ========= ===============================================

Every port is driven by, or drives, a buffer. The interface assumes a BUFx4
driver and a 5 fF load on every port.

2. Clocks and rate switching
============================

The link clock is ``clk_fab_hi`` when ``rate_sel`` is 1 and ``clk_fab_lo``
when it is 0, joined by a glitch-free multiplexer. A change of ``rate_sel``
closes the running clock in its low phase and opens the other one two to
three cycles of the new clock after the running clock's last rising edge at
``phy_word_clk``. No link-clock phase is shorter than
450 ps. The word stream pauses with the clock, so no PHY word is lost or
repeated, and every link keeps its lock, its decoder state and its buffer
through the switch. ``rate_sel`` must stay stable for at least 20 cycles of
the slower clock between two changes. The unselected fabric clock may stop
between switches.

The select synchronizers of the multiplexer have no reset. They settle from
``rate_sel`` within three cycles of each fabric clock after power-up, while
both fabric clocks run, and are never reset afterwards. Asserting
``rst_link_n`` therefore never cuts a link-clock pulse, and ``phy_word_clk``
keeps running through a link reset.

When ``scan_mode`` is 1, ``scan_clk`` clocks both the link and the core
domain, and both synchronized resets are held inactive. The configuration
stream, the bundle output and ``link_mask`` then change and transfer on rising
edges of ``scan_clk``, and ``phy_word_clk`` carries ``scan_clk``.
``rst_core_n`` must be high for at least two ``scan_clk`` cycles before
``scan_mode`` falls, because the core reset synchronizer changes clock with
it.

3. Resets
=========

Each domain has its own reset. Either can be asserted alone at any time.

.. table:: Resets

   ============== ========================================== ===============================================
   Reset          While asserted                             After release
   ============== ========================================== ===============================================
   ``rst_link_n`` Every link leaves lock and ignores PHY     Links search for markers, relock after two
                  words. Buffers are not written. The core   markers and rejoin the bundle at a later frame
                  sees the link reset at once, masks every   start. No health event is counted for the
                  link and ignores health events             reset itself
   ``rst_core_n`` ``cfg_req_ready``, ``cfg_rsp_valid`` and   Registers hold their reset values. Lanes join
                  ``bundle_out_valid`` are low,              the bundle again at the next frame start.
                  ``link_mask`` is ``4'b1111``               Every health window starts with the first
                                                             codeword counted
   ============== ========================================== ===============================================

``rst_link_n`` is asserted asynchronously and released through a two-flop
synchronizer on the link clock. A link reset of at least two link-clock
cycles is required.

``rst_core_n`` is sampled by a two-flop synchronizer on ``clk_core`` for both
assertion and release, so the core domain enters and leaves reset on a clock
edge. The core reset asserts on the second rising edge of ``clk_core`` at
which ``rst_core_n`` is sampled low. The three gated outputs fall just after
that edge, and the core logic is held in reset from the next edge on. A
transfer that completes on that edge or an earlier one is accepted by logic
that is not yet in reset, and is then discarded with the rest of the core's
state: a configuration request accepted there gets no response. No port
completes a transfer after the core reset has asserted. The core reset is
released on the second rising edge of ``clk_core`` at which ``rst_core_n`` is
sampled high, and a request or a bundle word can transfer on the next edge.

4. Bundle output
================

The bundle output is a valid/ready stream on ``clk_core``. A word transfers on
a rising edge at which ``bundle_out_valid`` and ``bundle_out_ready`` are both
high. ``bundle_out_valid`` never falls before its word is taken, and the word
does not change while it waits. ``bundle_out_ready`` can be low for any number
of cycles. A lane whose buffer would overflow meanwhile leaves the bundle.

Lane k of a word carries the next 64 payload bits of link k. Payload is every
data symbol of every codeword, markers included, packed least significant bit
first: data symbol n of a frame (n = 506c + i for data symbol i of codeword c)
lies at bits 10n to 10n+9 of the frame's bit stream, and word m of the frame
carries bits 64m to 64m+63. A frame is exactly 1,265 words.
``bundle_out_marker`` is high on word 0 of a frame. ``bundle_out_lanes[k]``
is 1 when lane k carries data in the word, and lanes without data read as
zero. The participating lanes change only at frame starts, except that a lane
leaves at once when its link loses lock, is reset or overflows its buffer.
Even then, up to two words already read behind a waiting word still carry
the lane.

Lanes join as follows. The reader groups frame starts. A group opens when a
participating lane writes the first word of a frame into its buffer, or, while
no lane participates, when any eligible lane does. An eligible lane is locked,
not in reset and enabled in ``CONTROL.lane_enable``. A lane whose latest
frame-start word is at most 168 words old at that moment belongs to the group
at once. The group stays open while its earliest lane has written at most 168
words since its own frame-start word, and each eligible lane that writes a
frame-start word meanwhile belongs to the group. When the group closes, or
once every eligible lane belongs to it, the lanes of the group form the bundle
from that frame start on. A participating lane that is eligible but not in
the group is late: it leaves the bundle at that frame start, is counted in
``DESKEW_EVENTS.late`` and can join a later group. The reader stops at each
frame start until the group of that frame has closed.

Skew is judged on the write side only, so output backpressure never makes a
lane late. 200 link cycles of skew are at most 155 words, which leaves 13
words for pointer synchronization within the limit of 168.

5. Link mask
============

``link_mask[k]`` is 1 while any of these holds: link k is not locked, link k
is in reset, the health window of link k has masked it, ``CONTROL.mask_force[k]``
is 1, or the core is in reset.

The health window of link k covers 2^W decoded codewords of that link, with W
from ``CONTROL.window``. At the end of each window the window's corrected
symbols are compared with ``THRESHOLD_CORRECTED`` and its uncorrectable
codewords with ``THRESHOLD_UNCORRECTABLE``. The link is masked when either
count is greater than its threshold, and released when both counts are less
than or equal to their thresholds. So a threshold of 0 masks a link on any
event of that kind and releases it after one clean window. The cycle in
which the core counts a codeword is free. A window ends at
the ``clk_core`` edge after its last codeword is counted, and ``link_mask``
shows its judgement from that edge. The window
restarts when its link locks, with the codeword that carries the marker
completing the lock. No codeword decoded while the link is in reset is
counted.

ECO 1 adds a release hold. Both levels after ECO 1 have it, the 1.0 GHz block
(``mangerton_fec_eco1``, release 1.2) and the 1.25 GHz grade
(``mangerton_fec_1g25_eco1``, release 1.3), and so does the wide derivative
(``mangerton_fec_wide``, release 1.4), synthesized with it. All three present
the same register map. Releases 1.0.1 and 1.1 (levels ``mangerton_fec`` and
``mangerton_fec_1g25``) do not have it. Their ``CONTROL[15:12]`` and
``LINK_STATUS[11:8]`` read as zero and writes to them are ignored.

With a hold H from ``CONTROL.release_hold``, a link that its health window
has masked is released at the end of the (H + 1)-th clean window in a row. A
clean window is one in which both counts are less than or equal to their
thresholds. ``LINK_STATUS.clean_windows`` counts the clean windows judged in
a row while the link is masked by health, without the window that releases
it, so it counts from 0 up to H. With H = 0 one clean window releases the
link, as in release 1.0.1, and the count stays 0.

.. table:: Release hold

   ============================================ ==================================================
   Event                                        Effect on the count and the mask
   ============================================ ==================================================
   Clean window, link masked by health, count   Count steps by one. The link stays masked
   below H
   Clean window, link masked by health, count   The link is released and the count returns to 0
   H or above
   Window over either threshold                 Count returns to 0. The link is masked, or stays
                                                masked
   Link loses lock or its link is in reset      Count returns to 0. The mask stays as judged, and
   (the window restarts)                        a window judged in that cycle still applies
   Core reset                                   Count returns to 0, with every other register
   ============================================ ==================================================

ECO 2 adds a sticky flag of the health mask. Only the wide derivative after
ECO 2 (``mangerton_fec_wide_eco2``) has it. Every earlier level, the wide
derivative of release 1.4 included, reads ``DESKEW_FLAGS[15:12]`` as zero and
ignores writes to it.

``DESKEW_FLAGS.health_masked[k]`` is set at every ``clk_core`` edge at which
link k is masked by its health window (``LINK_STATUS[3]`` is 1). It therefore
reads 1 from the cycle after ``LINK_STATUS[3]`` first does, and stays set after
the link is released, so that software can see a mask that has come and gone
between two reads. It is cleared by writing 1 to it once the link is no
longer masked by health, and by a core reset. A lock loss, a link reset and
``mask_force`` mask the link without setting the flag, because they leave the
health window's judgement alone.

6. Configuration stream
=======================

Requests and responses are 64-bit valid/ready streams on ``clk_core``, one
beat each. The fields are as follows.

.. table:: Request and response fields

   ======= ====================== =========================================
   Bits    Request                Response
   ======= ====================== =========================================
   63:62   Opcode: 0 read,        Status: 0 done, 1 address error,
           1 write, 2 and 3       2 opcode error
           reserved
   61:56   Ignored                Zero
   55:48   Tag                    Tag of the request
   47:32   Byte address           Address of the request
   31:0    Write data             Read data, zero for a write or an error
   ======= ====================== =========================================

The block holds one request at a time. ``cfg_req_ready`` is high when no
response is waiting or in preparation. A request is executed in the cycle after it is
accepted, and its response is presented in the cycle after that, and held
until ``cfg_rsp_ready`` is high. While ``cfg_rsp_ready`` is low the next
request waits, so responses come in request order and none is lost. An
address that is not a multiple of four or not in the map gives status 1. A
write to a read-only register that does not clear on write also gives
status 1 and changes nothing. A reserved opcode gives status 2 whatever its
address.

7. Registers
============

Registers are 32 bits wide. Link k's block starts at ``0x0100 + 0x20 * k``.
Unused bits read as zero, and writes to them are ignored.

.. table:: Register map

   ============= =========================== ====== ===========================================
   Address       Register                    Access Fields (reset value)
   ============= =========================== ====== ===========================================
   0x0000        ``ID``                      RO     ``0x4D464543``
   0x0004        ``CONTROL``                 RW     [3:0] ``mask_force`` (0), [7:4]
                                                    ``lane_enable`` (0xF), [11:8] ``window``
                                                    (10, values above 12 act as 12 and
                                                    read back as written), [15:12]
                                                    ``release_hold`` (0, ECO 1 only)
   0x0008        ``BUNDLE_STATUS``           RO     [3:0] participating lanes, [7:4] eligible
                                                    lanes, [11:8] ``link_mask``
   0x000C        ``DESKEW_FLAGS``            RW1C   [3:0] late, [7:4] overflow, [11:8] left
                                                    (lock loss or link reset while
                                                    participating), [15:12]
                                                    ``health_masked`` (0, ECO 2 only),
                                                    sticky, one bit per lane
   +0x00         ``LINK_STATUS``             RO     [0] locked, [1] in reset, [2] the last
                                                    marker found, while searching or locked,
                                                    carries another lane number (0 from a
                                                    link reset until the next marker), [3]
                                                    masked by health, [4] participating,
                                                    [11:8] ``clean_windows`` (0, ECO 1 only),
                                                    [25:16] lane symbol, as received, of the
                                                    last marker found when the last frame
                                                    written to the buffer began (arbitrary
                                                    after power-up until the first frame, and
                                                    kept through a link reset)
   +0x04         ``THRESHOLD_CORRECTED``     RW     [15:0] (0xFFFF)
   +0x08         ``THRESHOLD_UNCORRECTABLE`` RW     [15:0] (0xFFFF)
   +0x0C         ``WINDOW_COUNTS``           RO     [15:0] corrected symbols and [31:16]
                                                    uncorrectable codewords of the last
                                                    completed window (0)
   +0x10         ``CORRECTED_TOTAL``         RC     Corrected symbols, saturating (0)
   +0x14         ``UNCORRECTABLE_TOTAL``     RC     Uncorrectable codewords, saturating (0)
   +0x18         ``CODEWORD_TOTAL``          RC     Decoded codewords, saturating (0)
   +0x1C         ``DESKEW_EVENTS``           RC     [7:0] late, [15:8] overflow, [23:16] left,
                                                    each saturating at 255 (0)
   ============= =========================== ====== ===========================================

RO is read-only. RW1C bits are cleared by writing 1. RC counters are read-only
and are cleared by any write, whatever its data. Window counts saturate at
0xFFFF.

Software written for release 1.4 finds ``DESKEW_FLAGS[15:12]`` always zero. On
the derivative after ECO 2 it must mask these bits, or clear them by writing
1, before it tests the register for zero, because every health mask leaves
its link's bit set.

8. Collisions
=============

Requests and internal events can meet on one register in one cycle. The
outcome in each case is as follows.

.. table:: Outcome of simultaneous actions

   =========================================== =================================================
   Actions in one cycle                        Outcome
   =========================================== =================================================
   Read of a counter and its increment         The read returns the value before the increment.
                                               The increment is applied
   Clear of a counter and its increment        The counter holds the increment alone after the
                                               cycle, so no event is lost
   Write-1-to-clear of a flag and a new event  The flag stays set
   Threshold write and the end of a window     The window is judged against the old threshold.
                                               The new one applies from the next window
   ``CONTROL.window`` write during a window    The window ends when its codeword count reaches
                                               2^W of the new value, or at the next codeword if
                                               it is already past it. A codeword counted in the
                                               cycle of the write is judged with the old value
   ``mask_force`` write and a window end       Both apply. ``link_mask`` follows in the next
                                               cycle
   ``lane_enable`` cleared for a               The lane leaves the bundle at the first frame
   participating lane                          start whose group closes after the write
   Request while a response waits              The request waits (``cfg_req_ready`` low)
   Two links' events in one cycle              Each link has its own counters, so both count
   Codeword counted while its window restarts  Counted in the totals and in no window. A
   (lock loss, or the edge at which a link     codeword cut short by a lock loss is not counted
   reset is seen)
   ``release_hold`` write and the end of a     The window is judged with the old hold. The new
   window (ECO 1)                              one applies from the next window
   ``release_hold`` lowered to the count or    The link is released at the next clean window
   below (ECO 1)
   ``mask_force`` set during a hold (ECO 1)    ``link_mask`` is 1 for either cause. The hold
                                               counts on, and clearing ``mask_force`` leaves the
                                               link masked until the hold releases it
   ``release_hold`` of 15 (ECO 1)              Sixteen clean windows in a row release the link
   Write-1-to-clear of ``health_masked`` in a  The flag stays set, also in the last cycle of the
   cycle in which its link is masked by        mask. A clear in the first cycle after the mask
   health (ECO 2)                              falls clears it
   Read of ``DESKEW_FLAGS`` executed in the    The read returns 0 in that bit, since it samples
   cycle whose closing edge first sets         the flag before the edge. The flag shows on the
   ``health_masked`` (ECO 2)                   next read
   =========================================== =================================================
