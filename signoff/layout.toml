# ------------------------------------------------------------------------------
# layout.toml
# Supply feed points and workload of the layout checks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Activity comes from the bench's workload run in the main mode. The chip's
# M8 straps cross the block every 36 um (y = 18 to 162 um) and land on its M7
# supply straps, so each crossing is a feed point. Straps west of x = 30 um
# start above the keep-out, where the lowest row of feeds is left out.
[power]
mode     = "high_rate"
workload = "test=workload"

sources.VDD = [
  ["M7", 4.168, 54.0], ["M7", 4.168, 90.0], ["M7", 4.168, 126.0], ["M7", 4.168, 162.0],
  ["M7", 14.968, 54.0], ["M7", 14.968, 90.0], ["M7", 14.968, 126.0], ["M7", 14.968, 162.0],
  ["M7", 25.768, 54.0], ["M7", 25.768, 90.0], ["M7", 25.768, 126.0], ["M7", 25.768, 162.0],
  ["M7", 36.568, 18.0], ["M7", 36.568, 54.0], ["M7", 36.568, 90.0], ["M7", 36.568, 126.0],
  ["M7", 36.568, 162.0], ["M7", 47.368, 18.0], ["M7", 47.368, 54.0], ["M7", 47.368, 90.0],
  ["M7", 47.368, 126.0], ["M7", 47.368, 162.0], ["M7", 58.168, 18.0], ["M7", 58.168, 54.0],
  ["M7", 58.168, 90.0], ["M7", 58.168, 126.0], ["M7", 58.168, 162.0], ["M7", 68.968, 18.0],
  ["M7", 68.968, 54.0], ["M7", 68.968, 90.0], ["M7", 68.968, 126.0], ["M7", 68.968, 162.0],
  ["M7", 79.768, 18.0], ["M7", 79.768, 54.0], ["M7", 79.768, 90.0], ["M7", 79.768, 126.0],
  ["M7", 79.768, 162.0], ["M7", 90.568, 18.0], ["M7", 90.568, 54.0], ["M7", 90.568, 90.0],
  ["M7", 90.568, 126.0], ["M7", 90.568, 162.0], ["M7", 101.368, 18.0], ["M7", 101.368, 54.0],
  ["M7", 101.368, 90.0], ["M7", 101.368, 126.0], ["M7", 101.368, 162.0], ["M7", 112.168, 18.0],
  ["M7", 112.168, 54.0], ["M7", 112.168, 90.0], ["M7", 112.168, 126.0], ["M7", 112.168, 162.0],
]

sources.VSS = [
  ["M7", 3.080, 54.0], ["M7", 3.080, 90.0], ["M7", 3.080, 126.0], ["M7", 3.080, 162.0],
  ["M7", 13.880, 54.0], ["M7", 13.880, 90.0], ["M7", 13.880, 126.0], ["M7", 13.880, 162.0],
  ["M7", 24.680, 54.0], ["M7", 24.680, 90.0], ["M7", 24.680, 126.0], ["M7", 24.680, 162.0],
  ["M7", 35.480, 18.0], ["M7", 35.480, 54.0], ["M7", 35.480, 90.0], ["M7", 35.480, 126.0],
  ["M7", 35.480, 162.0], ["M7", 46.280, 18.0], ["M7", 46.280, 54.0], ["M7", 46.280, 90.0],
  ["M7", 46.280, 126.0], ["M7", 46.280, 162.0], ["M7", 57.080, 18.0], ["M7", 57.080, 54.0],
  ["M7", 57.080, 90.0], ["M7", 57.080, 126.0], ["M7", 57.080, 162.0], ["M7", 67.880, 18.0],
  ["M7", 67.880, 54.0], ["M7", 67.880, 90.0], ["M7", 67.880, 126.0], ["M7", 67.880, 162.0],
  ["M7", 78.680, 18.0], ["M7", 78.680, 54.0], ["M7", 78.680, 90.0], ["M7", 78.680, 126.0],
  ["M7", 78.680, 162.0], ["M7", 89.480, 18.0], ["M7", 89.480, 54.0], ["M7", 89.480, 90.0],
  ["M7", 89.480, 126.0], ["M7", 89.480, 162.0], ["M7", 100.280, 18.0], ["M7", 100.280, 54.0],
  ["M7", 100.280, 90.0], ["M7", 100.280, 126.0], ["M7", 100.280, 162.0], ["M7", 111.080, 18.0],
  ["M7", 111.080, 54.0], ["M7", 111.080, 90.0], ["M7", 111.080, 126.0], ["M7", 111.080, 162.0],
  ["M7", 121.880, 18.0], ["M7", 121.880, 54.0], ["M7", 121.880, 90.0], ["M7", 121.880, 126.0],
  ["M7", 121.880, 162.0],
]
