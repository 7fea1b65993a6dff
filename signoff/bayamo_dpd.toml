# ---------------------------------------------------------------------------
# bayamo_dpd.toml : sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/bayamo_dpd.limits.toml"
design = "design.json"

# Where the branch's layout and views stand
[vars]
branch = "build/dpd_branch"

[files]
synth = "build/bayamo_dpd/synth.v"
def   = "build/bayamo_dpd/final.def"
gds   = "build/bayamo_dpd/final.gds"

# ==== Modes ====
[[mode]]
name = "func"
sdc  = ["constraints/bayamo_dpd/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bayamo_dpd/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bayamo_dpd/capture.sdc"]

# ==== Macros ====
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "dpd_branch"
lef  = "$branch/dpd_branch.lef"
gds  = "$branch/final.gds"
lib  = { slow = "$branch/dpd_branch_SS.lib", typical = "$branch/dpd_branch_TT.lib", fast = "$branch/dpd_branch_FF.lib" }

# ==== Power ====
# The chip feeds the block from M8 strap pairs, VDD beside VSS, at a 20 um
# pitch, the first 10 um above the die's lower edge, with a via at every M7
# strap of either net that a pair crosses.
# The feed points are those crossings, made by scripts/feed_points.py from
# the final DEF; make signoff fails when they no longer match the layout.
[power]
sources.VDD = [
  ["M7",   3.358, 10.0], ["M7",   6.058, 10.0], ["M7",   8.758, 10.0], ["M7",  11.458, 10.0], ["M7",  14.158, 10.0], ["M7",  16.858, 10.0],
  ["M7",  19.558, 10.0], ["M7",  22.258, 10.0], ["M7",  24.958, 10.0], ["M7",  27.658, 10.0], ["M7",  30.358, 10.0], ["M7",  33.058, 10.0],
  ["M7",  35.758, 10.0], ["M7",  38.458, 10.0], ["M7",  41.158, 10.0], ["M7",  43.858, 10.0], ["M7",  46.558, 10.0], ["M7",  49.258, 10.0],
  ["M7",  51.958, 10.0], ["M7",  54.658, 10.0], ["M7",  57.358, 10.0], ["M7",  60.058, 10.0], ["M7",  62.758, 10.0], ["M7",  65.458, 10.0],
  ["M7",  68.158, 10.0], ["M7",  70.858, 10.0], ["M7",  73.558, 10.0], ["M7",  76.258, 10.0], ["M7",  78.958, 10.0], ["M7",  81.658, 10.0],
  ["M7",  84.358, 10.0], ["M7",  87.058, 10.0], ["M7",  89.758, 10.0], ["M7",  92.458, 10.0], ["M7",  95.158, 10.0], ["M7",  97.858, 10.0],
  ["M7", 100.558, 10.0], ["M7", 103.258, 10.0], ["M7", 105.958, 10.0], ["M7", 108.658, 10.0], ["M7", 111.358, 10.0], ["M7", 114.058, 10.0],
  ["M7", 116.758, 10.0], ["M7", 119.458, 10.0], ["M7", 122.158, 10.0], ["M7", 124.858, 10.0], ["M7", 127.558, 10.0], ["M7", 130.258, 10.0],
  ["M7", 132.958, 10.0], ["M7", 135.658, 10.0], ["M7", 138.358, 10.0], ["M7", 141.058, 10.0], ["M7", 143.758, 10.0], ["M7", 146.458, 10.0],
  ["M7", 149.158, 10.0], ["M7", 151.858, 10.0], ["M7", 154.558, 10.0], ["M7", 157.258, 10.0], ["M7", 159.958, 10.0], ["M7", 162.658, 10.0],
  ["M7", 165.358, 10.0], ["M7", 168.058, 10.0], ["M7", 170.758, 10.0], ["M7", 173.458, 10.0], ["M7", 176.158, 10.0], ["M7", 178.858, 10.0],
  ["M7", 181.558, 10.0], ["M7", 184.258, 10.0], ["M7",   3.358, 30.0], ["M7",   6.058, 30.0], ["M7",   8.758, 30.0], ["M7",  11.458, 30.0],
  ["M7",  14.158, 30.0], ["M7",  16.858, 30.0], ["M7",  19.558, 30.0], ["M7",  22.258, 30.0], ["M7",  24.958, 30.0], ["M7",  27.658, 30.0],
  ["M7",  30.358, 30.0], ["M7",  33.058, 30.0], ["M7",  35.758, 30.0], ["M7",  38.458, 30.0], ["M7",  41.158, 30.0], ["M7",  43.858, 30.0],
  ["M7",  46.558, 30.0], ["M7",  49.258, 30.0], ["M7",  51.958, 30.0], ["M7",  54.658, 30.0], ["M7",  57.358, 30.0], ["M7",  60.058, 30.0],
  ["M7",  62.758, 30.0], ["M7",  65.458, 30.0], ["M7",  68.158, 30.0], ["M7",  70.858, 30.0], ["M7",  73.558, 30.0], ["M7",  76.258, 30.0],
  ["M7",  78.958, 30.0], ["M7",  81.658, 30.0], ["M7",  84.358, 30.0], ["M7",  87.058, 30.0], ["M7",  89.758, 30.0], ["M7",  92.458, 30.0],
  ["M7",  95.158, 30.0], ["M7",  97.858, 30.0], ["M7", 100.558, 30.0], ["M7", 103.258, 30.0], ["M7", 105.958, 30.0], ["M7", 108.658, 30.0],
  ["M7", 111.358, 30.0], ["M7", 114.058, 30.0], ["M7", 116.758, 30.0], ["M7", 119.458, 30.0], ["M7", 122.158, 30.0], ["M7", 124.858, 30.0],
  ["M7", 127.558, 30.0], ["M7", 130.258, 30.0], ["M7", 132.958, 30.0], ["M7", 135.658, 30.0], ["M7", 138.358, 30.0], ["M7", 141.058, 30.0],
  ["M7", 143.758, 30.0], ["M7", 146.458, 30.0], ["M7", 149.158, 30.0], ["M7", 151.858, 30.0], ["M7", 154.558, 30.0], ["M7", 157.258, 30.0],
  ["M7", 159.958, 30.0], ["M7", 162.658, 30.0], ["M7", 165.358, 30.0], ["M7", 168.058, 30.0], ["M7", 170.758, 30.0], ["M7", 173.458, 30.0],
  ["M7", 176.158, 30.0], ["M7", 178.858, 30.0], ["M7", 181.558, 30.0], ["M7", 184.258, 30.0], ["M7",   3.358, 50.0], ["M7",   6.058, 50.0],
  ["M7",   8.758, 50.0], ["M7",  11.458, 50.0], ["M7",  14.158, 50.0], ["M7",  16.858, 50.0], ["M7",  19.558, 50.0], ["M7",  22.258, 50.0],
  ["M7",  24.958, 50.0], ["M7",  27.658, 50.0], ["M7",  30.358, 50.0], ["M7",  33.058, 50.0], ["M7",  35.758, 50.0], ["M7",  38.458, 50.0],
  ["M7",  41.158, 50.0], ["M7",  43.858, 50.0], ["M7",  46.558, 50.0], ["M7",  49.258, 50.0], ["M7",  51.958, 50.0], ["M7",  54.658, 50.0],
  ["M7",  57.358, 50.0], ["M7",  60.058, 50.0], ["M7",  62.758, 50.0], ["M7",  65.458, 50.0], ["M7",  68.158, 50.0], ["M7",  70.858, 50.0],
  ["M7",  73.558, 50.0], ["M7",  76.258, 50.0], ["M7",  78.958, 50.0], ["M7",  81.658, 50.0], ["M7",  84.358, 50.0], ["M7",  87.058, 50.0],
  ["M7",  89.758, 50.0], ["M7",  92.458, 50.0], ["M7",  95.158, 50.0], ["M7",  97.858, 50.0], ["M7", 100.558, 50.0], ["M7", 103.258, 50.0],
  ["M7", 105.958, 50.0], ["M7", 108.658, 50.0], ["M7", 111.358, 50.0], ["M7", 114.058, 50.0], ["M7", 116.758, 50.0], ["M7", 119.458, 50.0],
  ["M7", 122.158, 50.0], ["M7", 124.858, 50.0], ["M7", 127.558, 50.0], ["M7", 130.258, 50.0], ["M7", 132.958, 50.0], ["M7", 135.658, 50.0],
  ["M7", 138.358, 50.0], ["M7", 141.058, 50.0], ["M7", 143.758, 50.0], ["M7", 146.458, 50.0], ["M7", 149.158, 50.0], ["M7", 151.858, 50.0],
  ["M7", 154.558, 50.0], ["M7", 157.258, 50.0], ["M7", 159.958, 50.0], ["M7", 162.658, 50.0], ["M7", 165.358, 50.0], ["M7", 168.058, 50.0],
  ["M7", 170.758, 50.0], ["M7", 173.458, 50.0], ["M7", 176.158, 50.0], ["M7", 178.858, 50.0], ["M7", 181.558, 50.0], ["M7", 184.258, 50.0],
  ["M7",   3.358, 70.0], ["M7",   6.058, 70.0], ["M7",   8.758, 70.0], ["M7",  11.458, 70.0], ["M7",  14.158, 70.0], ["M7",  16.858, 70.0],
  ["M7",  19.558, 70.0], ["M7",  22.258, 70.0], ["M7",  24.958, 70.0], ["M7",  27.658, 70.0], ["M7",  30.358, 70.0], ["M7",  33.058, 70.0],
  ["M7",  35.758, 70.0], ["M7",  38.458, 70.0], ["M7",  41.158, 70.0], ["M7",  43.858, 70.0], ["M7",  46.558, 70.0], ["M7",  49.258, 70.0],
  ["M7",  51.958, 70.0], ["M7",  54.658, 70.0], ["M7",  57.358, 70.0], ["M7",  60.058, 70.0], ["M7",  62.758, 70.0], ["M7",  65.458, 70.0],
  ["M7",  68.158, 70.0], ["M7",  70.858, 70.0], ["M7",  73.558, 70.0], ["M7",  76.258, 70.0], ["M7",  78.958, 70.0], ["M7",  81.658, 70.0],
  ["M7",  84.358, 70.0], ["M7",  87.058, 70.0], ["M7",  89.758, 70.0], ["M7",  92.458, 70.0], ["M7",  95.158, 70.0], ["M7",  97.858, 70.0],
  ["M7", 100.558, 70.0], ["M7", 103.258, 70.0], ["M7", 105.958, 70.0], ["M7", 108.658, 70.0], ["M7", 111.358, 70.0], ["M7", 114.058, 70.0],
  ["M7", 116.758, 70.0], ["M7", 119.458, 70.0], ["M7", 122.158, 70.0], ["M7", 124.858, 70.0], ["M7", 127.558, 70.0], ["M7", 130.258, 70.0],
  ["M7", 132.958, 70.0], ["M7", 135.658, 70.0], ["M7", 138.358, 70.0], ["M7", 141.058, 70.0], ["M7", 143.758, 70.0], ["M7", 146.458, 70.0],
  ["M7", 149.158, 70.0], ["M7", 151.858, 70.0], ["M7", 154.558, 70.0], ["M7", 157.258, 70.0], ["M7", 159.958, 70.0], ["M7", 162.658, 70.0],
  ["M7", 165.358, 70.0], ["M7", 168.058, 70.0], ["M7", 170.758, 70.0], ["M7", 173.458, 70.0], ["M7", 176.158, 70.0], ["M7", 178.858, 70.0],
  ["M7", 181.558, 70.0], ["M7", 184.258, 70.0], ["M7",   3.358, 90.0], ["M7",   6.058, 90.0], ["M7",   8.758, 90.0], ["M7",  11.458, 90.0],
  ["M7",  14.158, 90.0], ["M7",  16.858, 90.0], ["M7",  19.558, 90.0], ["M7",  22.258, 90.0], ["M7",  24.958, 90.0], ["M7",  27.658, 90.0],
  ["M7",  30.358, 90.0], ["M7",  33.058, 90.0], ["M7",  35.758, 90.0], ["M7",  38.458, 90.0], ["M7",  41.158, 90.0], ["M7",  43.858, 90.0],
  ["M7",  46.558, 90.0], ["M7",  49.258, 90.0], ["M7",  51.958, 90.0], ["M7",  54.658, 90.0], ["M7",  57.358, 90.0], ["M7",  60.058, 90.0],
  ["M7",  62.758, 90.0], ["M7",  65.458, 90.0], ["M7",  68.158, 90.0], ["M7",  70.858, 90.0], ["M7",  73.558, 90.0], ["M7",  76.258, 90.0],
  ["M7",  78.958, 90.0], ["M7",  81.658, 90.0], ["M7",  84.358, 90.0], ["M7",  87.058, 90.0], ["M7",  89.758, 90.0], ["M7",  92.458, 90.0],
  ["M7",  95.158, 90.0], ["M7",  97.858, 90.0], ["M7", 100.558, 90.0], ["M7", 103.258, 90.0], ["M7", 105.958, 90.0], ["M7", 108.658, 90.0],
  ["M7", 111.358, 90.0], ["M7", 114.058, 90.0], ["M7", 116.758, 90.0], ["M7", 119.458, 90.0], ["M7", 122.158, 90.0], ["M7", 124.858, 90.0],
  ["M7", 127.558, 90.0], ["M7", 130.258, 90.0], ["M7", 132.958, 90.0], ["M7", 135.658, 90.0], ["M7", 138.358, 90.0], ["M7", 141.058, 90.0],
  ["M7", 143.758, 90.0], ["M7", 146.458, 90.0], ["M7", 149.158, 90.0], ["M7", 151.858, 90.0], ["M7", 154.558, 90.0], ["M7", 157.258, 90.0],
  ["M7", 159.958, 90.0], ["M7", 162.658, 90.0], ["M7", 165.358, 90.0], ["M7", 168.058, 90.0], ["M7", 170.758, 90.0], ["M7", 173.458, 90.0],
  ["M7", 176.158, 90.0], ["M7", 178.858, 90.0], ["M7", 181.558, 90.0], ["M7", 184.258, 90.0],
]
sources.VSS = [
  ["M7",   2.270, 10.0], ["M7",   4.970, 10.0], ["M7",   7.670, 10.0], ["M7",  10.370, 10.0], ["M7",  13.070, 10.0], ["M7",  15.770, 10.0],
  ["M7",  18.470, 10.0], ["M7",  21.170, 10.0], ["M7",  23.870, 10.0], ["M7",  26.570, 10.0], ["M7",  29.270, 10.0], ["M7",  31.970, 10.0],
  ["M7",  34.670, 10.0], ["M7",  37.370, 10.0], ["M7",  40.070, 10.0], ["M7",  42.770, 10.0], ["M7",  45.470, 10.0], ["M7",  48.170, 10.0],
  ["M7",  50.870, 10.0], ["M7",  53.570, 10.0], ["M7",  56.270, 10.0], ["M7",  58.970, 10.0], ["M7",  61.670, 10.0], ["M7",  64.370, 10.0],
  ["M7",  67.070, 10.0], ["M7",  69.770, 10.0], ["M7",  72.470, 10.0], ["M7",  75.170, 10.0], ["M7",  77.870, 10.0], ["M7",  80.570, 10.0],
  ["M7",  83.270, 10.0], ["M7",  85.970, 10.0], ["M7",  88.670, 10.0], ["M7",  91.370, 10.0], ["M7",  94.070, 10.0], ["M7",  96.770, 10.0],
  ["M7",  99.470, 10.0], ["M7", 102.170, 10.0], ["M7", 104.870, 10.0], ["M7", 107.570, 10.0], ["M7", 110.270, 10.0], ["M7", 112.970, 10.0],
  ["M7", 115.670, 10.0], ["M7", 118.370, 10.0], ["M7", 121.070, 10.0], ["M7", 123.770, 10.0], ["M7", 126.470, 10.0], ["M7", 129.170, 10.0],
  ["M7", 131.870, 10.0], ["M7", 134.570, 10.0], ["M7", 137.270, 10.0], ["M7", 139.970, 10.0], ["M7", 142.670, 10.0], ["M7", 145.370, 10.0],
  ["M7", 148.070, 10.0], ["M7", 150.770, 10.0], ["M7", 153.470, 10.0], ["M7", 156.170, 10.0], ["M7", 158.870, 10.0], ["M7", 161.570, 10.0],
  ["M7", 164.270, 10.0], ["M7", 166.970, 10.0], ["M7", 169.670, 10.0], ["M7", 172.370, 10.0], ["M7", 175.070, 10.0], ["M7", 177.770, 10.0],
  ["M7", 180.470, 10.0], ["M7", 183.170, 10.0], ["M7", 185.870, 10.0], ["M7",   2.270, 30.0], ["M7",   4.970, 30.0], ["M7",   7.670, 30.0],
  ["M7",  10.370, 30.0], ["M7",  13.070, 30.0], ["M7",  15.770, 30.0], ["M7",  18.470, 30.0], ["M7",  21.170, 30.0], ["M7",  23.870, 30.0],
  ["M7",  26.570, 30.0], ["M7",  29.270, 30.0], ["M7",  31.970, 30.0], ["M7",  34.670, 30.0], ["M7",  37.370, 30.0], ["M7",  40.070, 30.0],
  ["M7",  42.770, 30.0], ["M7",  45.470, 30.0], ["M7",  48.170, 30.0], ["M7",  50.870, 30.0], ["M7",  53.570, 30.0], ["M7",  56.270, 30.0],
  ["M7",  58.970, 30.0], ["M7",  61.670, 30.0], ["M7",  64.370, 30.0], ["M7",  67.070, 30.0], ["M7",  69.770, 30.0], ["M7",  72.470, 30.0],
  ["M7",  75.170, 30.0], ["M7",  77.870, 30.0], ["M7",  80.570, 30.0], ["M7",  83.270, 30.0], ["M7",  85.970, 30.0], ["M7",  88.670, 30.0],
  ["M7",  91.370, 30.0], ["M7",  94.070, 30.0], ["M7",  96.770, 30.0], ["M7",  99.470, 30.0], ["M7", 102.170, 30.0], ["M7", 104.870, 30.0],
  ["M7", 107.570, 30.0], ["M7", 110.270, 30.0], ["M7", 112.970, 30.0], ["M7", 115.670, 30.0], ["M7", 118.370, 30.0], ["M7", 121.070, 30.0],
  ["M7", 123.770, 30.0], ["M7", 126.470, 30.0], ["M7", 129.170, 30.0], ["M7", 131.870, 30.0], ["M7", 134.570, 30.0], ["M7", 137.270, 30.0],
  ["M7", 139.970, 30.0], ["M7", 142.670, 30.0], ["M7", 145.370, 30.0], ["M7", 148.070, 30.0], ["M7", 150.770, 30.0], ["M7", 153.470, 30.0],
  ["M7", 156.170, 30.0], ["M7", 158.870, 30.0], ["M7", 161.570, 30.0], ["M7", 164.270, 30.0], ["M7", 166.970, 30.0], ["M7", 169.670, 30.0],
  ["M7", 172.370, 30.0], ["M7", 175.070, 30.0], ["M7", 177.770, 30.0], ["M7", 180.470, 30.0], ["M7", 183.170, 30.0], ["M7", 185.870, 30.0],
  ["M7",   2.270, 50.0], ["M7",   4.970, 50.0], ["M7",   7.670, 50.0], ["M7",  10.370, 50.0], ["M7",  13.070, 50.0], ["M7",  15.770, 50.0],
  ["M7",  18.470, 50.0], ["M7",  21.170, 50.0], ["M7",  23.870, 50.0], ["M7",  26.570, 50.0], ["M7",  29.270, 50.0], ["M7",  31.970, 50.0],
  ["M7",  34.670, 50.0], ["M7",  37.370, 50.0], ["M7",  40.070, 50.0], ["M7",  42.770, 50.0], ["M7",  45.470, 50.0], ["M7",  48.170, 50.0],
  ["M7",  50.870, 50.0], ["M7",  53.570, 50.0], ["M7",  56.270, 50.0], ["M7",  58.970, 50.0], ["M7",  61.670, 50.0], ["M7",  64.370, 50.0],
  ["M7",  67.070, 50.0], ["M7",  69.770, 50.0], ["M7",  72.470, 50.0], ["M7",  75.170, 50.0], ["M7",  77.870, 50.0], ["M7",  80.570, 50.0],
  ["M7",  83.270, 50.0], ["M7",  85.970, 50.0], ["M7",  88.670, 50.0], ["M7",  91.370, 50.0], ["M7",  94.070, 50.0], ["M7",  96.770, 50.0],
  ["M7",  99.470, 50.0], ["M7", 102.170, 50.0], ["M7", 104.870, 50.0], ["M7", 107.570, 50.0], ["M7", 110.270, 50.0], ["M7", 112.970, 50.0],
  ["M7", 115.670, 50.0], ["M7", 118.370, 50.0], ["M7", 121.070, 50.0], ["M7", 123.770, 50.0], ["M7", 126.470, 50.0], ["M7", 129.170, 50.0],
  ["M7", 131.870, 50.0], ["M7", 134.570, 50.0], ["M7", 137.270, 50.0], ["M7", 139.970, 50.0], ["M7", 142.670, 50.0], ["M7", 145.370, 50.0],
  ["M7", 148.070, 50.0], ["M7", 150.770, 50.0], ["M7", 153.470, 50.0], ["M7", 156.170, 50.0], ["M7", 158.870, 50.0], ["M7", 161.570, 50.0],
  ["M7", 164.270, 50.0], ["M7", 166.970, 50.0], ["M7", 169.670, 50.0], ["M7", 172.370, 50.0], ["M7", 175.070, 50.0], ["M7", 177.770, 50.0],
  ["M7", 180.470, 50.0], ["M7", 183.170, 50.0], ["M7", 185.870, 50.0], ["M7",   2.270, 70.0], ["M7",   4.970, 70.0], ["M7",   7.670, 70.0],
  ["M7",  10.370, 70.0], ["M7",  13.070, 70.0], ["M7",  15.770, 70.0], ["M7",  18.470, 70.0], ["M7",  21.170, 70.0], ["M7",  23.870, 70.0],
  ["M7",  26.570, 70.0], ["M7",  29.270, 70.0], ["M7",  31.970, 70.0], ["M7",  34.670, 70.0], ["M7",  37.370, 70.0], ["M7",  40.070, 70.0],
  ["M7",  42.770, 70.0], ["M7",  45.470, 70.0], ["M7",  48.170, 70.0], ["M7",  50.870, 70.0], ["M7",  53.570, 70.0], ["M7",  56.270, 70.0],
  ["M7",  58.970, 70.0], ["M7",  61.670, 70.0], ["M7",  64.370, 70.0], ["M7",  67.070, 70.0], ["M7",  69.770, 70.0], ["M7",  72.470, 70.0],
  ["M7",  75.170, 70.0], ["M7",  77.870, 70.0], ["M7",  80.570, 70.0], ["M7",  83.270, 70.0], ["M7",  85.970, 70.0], ["M7",  88.670, 70.0],
  ["M7",  91.370, 70.0], ["M7",  94.070, 70.0], ["M7",  96.770, 70.0], ["M7",  99.470, 70.0], ["M7", 102.170, 70.0], ["M7", 104.870, 70.0],
  ["M7", 107.570, 70.0], ["M7", 110.270, 70.0], ["M7", 112.970, 70.0], ["M7", 115.670, 70.0], ["M7", 118.370, 70.0], ["M7", 121.070, 70.0],
  ["M7", 123.770, 70.0], ["M7", 126.470, 70.0], ["M7", 129.170, 70.0], ["M7", 131.870, 70.0], ["M7", 134.570, 70.0], ["M7", 137.270, 70.0],
  ["M7", 139.970, 70.0], ["M7", 142.670, 70.0], ["M7", 145.370, 70.0], ["M7", 148.070, 70.0], ["M7", 150.770, 70.0], ["M7", 153.470, 70.0],
  ["M7", 156.170, 70.0], ["M7", 158.870, 70.0], ["M7", 161.570, 70.0], ["M7", 164.270, 70.0], ["M7", 166.970, 70.0], ["M7", 169.670, 70.0],
  ["M7", 172.370, 70.0], ["M7", 175.070, 70.0], ["M7", 177.770, 70.0], ["M7", 180.470, 70.0], ["M7", 183.170, 70.0], ["M7", 185.870, 70.0],
  ["M7",   2.270, 90.0], ["M7",   4.970, 90.0], ["M7",   7.670, 90.0], ["M7",  10.370, 90.0], ["M7",  13.070, 90.0], ["M7",  15.770, 90.0],
  ["M7",  18.470, 90.0], ["M7",  21.170, 90.0], ["M7",  23.870, 90.0], ["M7",  26.570, 90.0], ["M7",  29.270, 90.0], ["M7",  31.970, 90.0],
  ["M7",  34.670, 90.0], ["M7",  37.370, 90.0], ["M7",  40.070, 90.0], ["M7",  42.770, 90.0], ["M7",  45.470, 90.0], ["M7",  48.170, 90.0],
  ["M7",  50.870, 90.0], ["M7",  53.570, 90.0], ["M7",  56.270, 90.0], ["M7",  58.970, 90.0], ["M7",  61.670, 90.0], ["M7",  64.370, 90.0],
  ["M7",  67.070, 90.0], ["M7",  69.770, 90.0], ["M7",  72.470, 90.0], ["M7",  75.170, 90.0], ["M7",  77.870, 90.0], ["M7",  80.570, 90.0],
  ["M7",  83.270, 90.0], ["M7",  85.970, 90.0], ["M7",  88.670, 90.0], ["M7",  91.370, 90.0], ["M7",  94.070, 90.0], ["M7",  96.770, 90.0],
  ["M7",  99.470, 90.0], ["M7", 102.170, 90.0], ["M7", 104.870, 90.0], ["M7", 107.570, 90.0], ["M7", 110.270, 90.0], ["M7", 112.970, 90.0],
  ["M7", 115.670, 90.0], ["M7", 118.370, 90.0], ["M7", 121.070, 90.0], ["M7", 123.770, 90.0], ["M7", 126.470, 90.0], ["M7", 129.170, 90.0],
  ["M7", 131.870, 90.0], ["M7", 134.570, 90.0], ["M7", 137.270, 90.0], ["M7", 139.970, 90.0], ["M7", 142.670, 90.0], ["M7", 145.370, 90.0],
  ["M7", 148.070, 90.0], ["M7", 150.770, 90.0], ["M7", 153.470, 90.0], ["M7", 156.170, 90.0], ["M7", 158.870, 90.0], ["M7", 161.570, 90.0],
  ["M7", 164.270, 90.0], ["M7", 166.970, 90.0], ["M7", 169.670, 90.0], ["M7", 172.370, 90.0], ["M7", 175.070, 90.0], ["M7", 177.770, 90.0],
  ["M7", 180.470, 90.0], ["M7", 183.170, 90.0], ["M7", 185.870, 90.0],
]

# ==== Scan ====
[[inserted]]
hold   = { scan_en = 0, "u_branch_main/scan_in" = 0, "u_branch_peak/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains and lockup latches are stitched after placement, so the RTL ties the scan outputs and the branches' segment inputs low. A branch reads its segment inputs only while scan_en is high, as the branch's own equiv and rtl checks show with those inputs free, so the functional comparison holds them at 0"

# ==== Structure ====
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a transfer is taken on hsel, htrans[1] and hready alone, so sequential and non-sequential transfers are served alike"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative-level lockup latches where a chain passes from one clock's flops to the next clock's, so that shift holds across the trees"

# ==== Crossings ====
[[crossing]]
scheme = "reset"
from   = ["tx_rst_n", "orx_rst_n", "hresetn"]
reason = "each reset port is asserted asynchronously and released through the two-flop synchronizer of its domain, and the foreign domains see it through two flops that it clears and a plain flop after them, so that its assertion, like its release, reaches their logic at an edge of their clock"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en", "test_occ_en"]
reason = "the chip's test controller holds them for a whole test and changes them only in the order of the mode table, and the clock controllers synchronize test_mode and scan_en before they steer a clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_send_tx.req", "u_regs.u_send_orx.req", "u_shadow_tx.ack", "u_shadow_orx.ack", "u_shadow_tx.loaded", "u_shadow_orx.loaded"]
reason = "four-phase request and acknowledge of the shadow transfers, and the loaded levels that report each fast domain's readiness to hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cmd_req", "u_engine.cmd_ack", "u_engine.engine_idle", "u_regs.win_req", "u_engine.u_window.win_ack"]
reason = "four-phase handshakes of the commands and of the master-copy window between hclk and orx_clk, and the engine's idle level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_engine.cap_req", "u_tx_capture.cap_started", "u_tx_capture.cap_done", "u_engine.sw_req", "u_tx_front.sw_ack", "u_tx_front.active_bank", "u_tx_front.tables_valid"]
reason = "capture and bank-switch handshakes between orx_clk and tx_clk, and the bank levels that the engine and the status register read"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_send_tx.q", "u_regs.u_send_orx.q"]
reason = "the snapshot is held from the request until the acknowledge returns, and the shadow loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cmd_code", "u_regs.win_addr", "u_regs.win_write", "u_regs.win_wdata"]
reason = "the command code and the window access are held while their request is high, and the engine takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_engine.cmd_aborted", "u_engine.cmd_timeout", "u_engine.u_align.lag", "u_engine.u_window.win_rdata"]
reason = "the outcomes, the lag and the read word are held while the acknowledge is high, and the register block takes them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_engine.sw_bank", "u_tx_capture.theta_main_snap", "u_tx_capture.theta_peak_snap"]
reason = "the requested bank is held with the switch request, and the thermal snapshots are held from the capture start, each taken on its synchronized handshake"
