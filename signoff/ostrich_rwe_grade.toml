include = "signoff/ostrich_rwe.limits.toml"
design = "build/grade/design.json"

# The timing audit of the func mode runs single-threaded for close to an hour
# on this design, and a busy machine pushed it past the default time-out.
patience = 5

# MODES
# The grade's functional clk_core period reaches the constraints as
# CORE_PERIOD_PS, in both modes, since the crossing and reset bounds follow
# the functional period in shift too.
[[mode]]
name = "func"
sdc = ["constraints/ostrich_rwe.sdc"]
vars = { TIMING_MODE = "func", CORE_PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/ostrich_rwe.sdc"]
vars = { TIMING_MODE = "shift", CORE_PERIOD_PS = "666" }

# TEST, CLOCK AND RESET PORTS
# The functional budgets leave these ports out. Scan ports carry nothing in
# operation but reach flop pins once the chains are stitched, so they are held
# to the tightest functional budget. Every port has the same BUFx4 driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# MACROS
# The register file ships a typical view only, so every corner reads it.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# CROSSINGS
# The register port hands each access to the core by a four-phase handshake:
# the request and the acknowledge each pass a two-flop synchroniser, and the
# address, data and direction (and the read data on the way back) are held
# stable from before the request rises until the acknowledge is seen.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xfer_req", "u_config.xfer_ack"]
reason = "handshake request and acknowledge, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.xfer_addr", "u_cfg_port.xfer_wdata", "u_cfg_port.xfer_write"]
reason = "held from before the request rises until the acknowledge returns; the core samples them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.xfer_rdata"]
reason = "loaded before the acknowledge rises and held while it is high; the port samples it only on the synchronised acknowledge"

# Each reset port is asserted asynchronously into its reset synchroniser's
# first stage, and released through it.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_stage1"]
modes = ["func"]
reason = "core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.u_stage1"]
modes = ["func"]
reason = "register port reset synchroniser"

# NETLIST EXCEPTIONS
[[allow]]
what = "constant_output"
names = [
  "fetch_data[40]", "fetch_data[41]", "fetch_data[42]", "fetch_data[43]",
  "fetch_data[44]", "fetch_data[45]", "fetch_data[46]", "fetch_data[47]",
  "fetch_data[48]", "fetch_data[49]", "fetch_data[50]", "fetch_data[51]",
  "fetch_data[52]", "fetch_data[53]", "fetch_data[54]", "fetch_data[55]",
  "fetch_data[56]", "fetch_data[57]", "fetch_data[58]", "fetch_data[59]",
  "fetch_data[60]", "fetch_data[61]", "fetch_data[62]", "fetch_data[63]"
]
reason = "fetch request bits 63:40 are zero by the fetch word's definition in the arithmetic note"

[[allow]]
what = "unread_input"
names = [
  "pixel_data[12]", "pixel_data[13]", "pixel_data[14]", "pixel_data[15]",
  "pixel_data[28]", "pixel_data[29]", "pixel_data[30]", "pixel_data[31]",
  "pixel_data[44]", "pixel_data[45]", "pixel_data[46]", "pixel_data[47]",
  "pixel_data[60]", "pixel_data[61]", "pixel_data[62]", "pixel_data[63]",
  "pixel_data[76]", "pixel_data[77]", "pixel_data[78]", "pixel_data[79]",
  "pixel_data[92]", "pixel_data[93]", "pixel_data[94]", "pixel_data[95]",
  "pixel_data[108]", "pixel_data[109]", "pixel_data[110]", "pixel_data[111]",
  "pixel_data[124]", "pixel_data[125]", "pixel_data[126]", "pixel_data[127]",
  "pixel_data[140]", "pixel_data[141]", "pixel_data[142]", "pixel_data[143]",
  "pixel_data[156]", "pixel_data[157]", "pixel_data[158]", "pixel_data[159]",
  "pixel_data[172]", "pixel_data[173]", "pixel_data[174]", "pixel_data[175]",
  "pixel_data[188]", "pixel_data[189]", "pixel_data[190]", "pixel_data[191]",
  "pixel_data[204]", "pixel_data[205]", "pixel_data[206]", "pixel_data[207]",
  "pixel_data[220]", "pixel_data[221]", "pixel_data[222]", "pixel_data[223]",
  "pixel_data[236]", "pixel_data[237]", "pixel_data[238]", "pixel_data[239]",
  "pixel_data[252]", "pixel_data[253]", "pixel_data[254]", "pixel_data[255]",
  "pixel_data[268]", "pixel_data[269]", "pixel_data[270]", "pixel_data[271]",
  "pixel_data[284]", "pixel_data[285]", "pixel_data[286]", "pixel_data[287]",
  "pixel_data[300]", "pixel_data[301]", "pixel_data[302]", "pixel_data[303]",
  "pixel_data[316]", "pixel_data[317]", "pixel_data[318]", "pixel_data[319]",
  "pixel_data[332]", "pixel_data[333]", "pixel_data[334]", "pixel_data[335]",
  "pixel_data[348]", "pixel_data[349]", "pixel_data[350]", "pixel_data[351]",
  "pixel_data[364]", "pixel_data[365]", "pixel_data[366]", "pixel_data[367]",
  "pixel_data[380]", "pixel_data[381]", "pixel_data[382]", "pixel_data[383]",
  "pixel_data[396]", "pixel_data[397]", "pixel_data[398]", "pixel_data[399]",
  "pixel_data[412]", "pixel_data[413]", "pixel_data[414]", "pixel_data[415]",
  "pixel_data[428]", "pixel_data[429]", "pixel_data[430]", "pixel_data[431]",
  "pixel_data[444]", "pixel_data[445]", "pixel_data[446]", "pixel_data[447]",
  "pixel_data[460]", "pixel_data[461]", "pixel_data[462]", "pixel_data[463]",
  "pixel_data[476]", "pixel_data[477]", "pixel_data[478]", "pixel_data[479]",
  "pixel_data[492]", "pixel_data[493]", "pixel_data[494]", "pixel_data[495]",
  "pixel_data[508]", "pixel_data[509]", "pixel_data[510]", "pixel_data[511]",
  "pixel_data[524]", "pixel_data[525]", "pixel_data[526]", "pixel_data[527]",
  "pixel_data[540]", "pixel_data[541]", "pixel_data[542]", "pixel_data[543]",
  "pixel_data[556]", "pixel_data[557]", "pixel_data[558]", "pixel_data[559]",
  "pixel_data[572]", "pixel_data[573]", "pixel_data[574]", "pixel_data[575]",
  "pixel_data[588]", "pixel_data[589]", "pixel_data[590]", "pixel_data[591]",
  "pixel_data[604]", "pixel_data[605]", "pixel_data[606]", "pixel_data[607]",
  "pixel_data[620]", "pixel_data[621]", "pixel_data[622]", "pixel_data[623]",
  "pixel_data[636]", "pixel_data[637]", "pixel_data[638]", "pixel_data[639]",
  "pixel_data[652]", "pixel_data[653]", "pixel_data[654]", "pixel_data[655]",
  "pixel_data[668]", "pixel_data[669]", "pixel_data[670]", "pixel_data[671]",
  "pixel_data[684]", "pixel_data[685]", "pixel_data[686]", "pixel_data[687]",
  "pixel_data[700]", "pixel_data[701]", "pixel_data[702]", "pixel_data[703]",
  "pixel_data[716]", "pixel_data[717]", "pixel_data[718]", "pixel_data[719]",
  "pixel_data[732]", "pixel_data[733]", "pixel_data[734]", "pixel_data[735]",
  "pixel_data[748]", "pixel_data[749]", "pixel_data[750]", "pixel_data[751]",
  "pixel_data[764]", "pixel_data[765]", "pixel_data[766]", "pixel_data[767]",
  "pixel_data[780]", "pixel_data[781]", "pixel_data[782]", "pixel_data[783]",
  "pixel_data[796]", "pixel_data[797]", "pixel_data[798]", "pixel_data[799]",
  "pixel_data[812]", "pixel_data[813]", "pixel_data[814]", "pixel_data[815]",
  "pixel_data[828]", "pixel_data[829]", "pixel_data[830]", "pixel_data[831]",
  "pixel_data[844]", "pixel_data[845]", "pixel_data[846]", "pixel_data[847]",
  "pixel_data[860]", "pixel_data[861]", "pixel_data[862]", "pixel_data[863]",
  "pixel_data[876]", "pixel_data[877]", "pixel_data[878]", "pixel_data[879]",
  "pixel_data[892]", "pixel_data[893]", "pixel_data[894]", "pixel_data[895]",
  "pixel_data[908]", "pixel_data[909]", "pixel_data[910]", "pixel_data[911]",
  "pixel_data[924]", "pixel_data[925]", "pixel_data[926]", "pixel_data[927]",
  "pixel_data[940]", "pixel_data[941]", "pixel_data[942]", "pixel_data[943]",
  "pixel_data[956]", "pixel_data[957]", "pixel_data[958]", "pixel_data[959]",
  "pixel_data[972]", "pixel_data[973]", "pixel_data[974]", "pixel_data[975]",
  "pixel_data[988]", "pixel_data[989]", "pixel_data[990]", "pixel_data[991]",
  "pixel_data[1004]", "pixel_data[1005]", "pixel_data[1006]",
  "pixel_data[1007]", "pixel_data[1020]", "pixel_data[1021]",
  "pixel_data[1022]", "pixel_data[1023]"
]
reason = "each pixel is a 12-bit value in a 16-bit field, and the interface stores every bit of a block except the upper four of each field"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are inserted after the floorplan and stitched after global placement; the RTL's scan outputs are tied low"

# OUTLINE
# Fixed at RTL freeze: the die is 227.232 x 143.640 um and the core 222.912 x
# 139.320 um (1.6:1, 59.7% start utilization). Both areas are held, which with
# the ratio that the floorplan check holds fixes both sides.
[[goal]]
figure = "die_area_um2"
min = 32639
max = 32640

[[goal]]
figure = "core_area_um2"
min = 31056
max = 31057

# SPEED GRADE
# Release 2.0 runs clk_core at 666 ps, four times the faster SoC's 375 MHz
# rounded down to the picosecond (specification, section Release 2.0). The
# locked limits hold release 1.0's 0.714 ns as the longest period, and this
# goal holds the grade's.
[[goal]]
figure = "period_ns"
max = 0.666

# FROZEN
# The grade is a drop-in for release 1.2: a new layout on the same die, with
# the same signal and supply pins in the same order. Only the footprint is
# frozen against release 1.2's final layout.
[frozen]
start = "build/flow/results/asap7/ostrich_rwe/metal/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0 is a speed grade of release 1.2 laid out anew on its footprint, a drop-in macro for the SoC"

# RESULTS
[files]
synth = "build/grade/synth/ostrich_rwe.v"
def = "build/flow/results/asap7/ostrich_rwe/grade/6_final.def"
gds = "build/flow/results/asap7/ostrich_rwe/grade/6_final.gds"
