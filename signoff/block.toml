# ------------------------------------------------------------------------------
# block.toml
# Macro and structure of every level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Macro
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_req_data[16]", "cfg_req_data[17]", "cfg_req_data[18]", "cfg_req_data[19]",
          "cfg_req_data[20]", "cfg_req_data[21]", "cfg_req_data[22]", "cfg_req_data[23]",
          "cfg_req_data[24]", "cfg_req_data[25]", "cfg_req_data[26]", "cfg_req_data[27]",
          "cfg_req_data[28]", "cfg_req_data[29]", "cfg_req_data[30]", "cfg_req_data[31]",
          "cfg_req_data[56]", "cfg_req_data[57]", "cfg_req_data[58]", "cfg_req_data[59]",
          "cfg_req_data[60]", "cfg_req_data[61]"]
reason = "no register is wider than 16 writable bits, and request bits 61 to 56 are reserved; the interface ignores both"
