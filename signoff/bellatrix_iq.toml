# Bellatrix-IQ sign-off configuration
include = "signoff/bellatrix_iq.limits.toml"
design = "design.json"
# the timing audits trace each of the 2,283 ports alone in every mode, which
# took over an hour a mode in sign-off run 1
patience = 4

# axi_clk is the chip's divide-by-two of core_clk, edge aligned
related_clocks = [["core_clk", "axi_clk"]]

# the layout to judge; CI names the routed DEF where the flow stops short of
# its final stage
[vars]
layout = "build/flow/out/final.def"

[files]
synth = "build/synth/bellatrix_iq.v"
def = "$layout"
gds = "build/flow/out/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bellatrix_iq.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bellatrix_iq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bellatrix_iq.sdc"]

# Port budgets that the specification leaves to the block. Scan ports keep
# a quarter of their clock's period on each side, and the MBIST status
# outputs the credit budget. In mode shift the functional ports keep their
# functional budgets against the 10 ns tester clock.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist", "shift"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "issue_*"
modes = ["shift"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "defer_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.665]
output_ns = [0.0, 0.665]

# macros
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# payload macro for ENTRIES above 32
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan, stitched by location after global placement and again in clock-tree order after the tree"

# crossings
# The raw axi_rst_n also gates the two AXI response valids, and the response
# valid registers clear on the gated valids, so the pin reaches those two
# registers besides its synchronizer. This entry comes first so that it takes
# those crossings.
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_control.u_axi_slave.*_response_valid*"]
modes = ["func", "mbist"]
reason = "the AXI protocol wants the response valids low from an asynchronous reset on, so the raw pin gates them and their registers clear only on the gated valids; a pin that falls near an edge may leave these two registers either way, their channel cannot launch an access then because its held registers have let go, and the synchronized reset clears them two axi_clk edges later"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous resets, each synchronized in its own clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode 1 lets each raw reset pin assert its domain reset directly, so the tester holds reset from the pin during shift"

# pin order files of the four edges, generated from the final DEF (make pins)
[[rebuilt]]
committed = "doc/pins/*.txt"
built = "build/pins/*.txt"

# unread inputs
[[allow]]
what = "unread_input"
names = [
    # lane 0, bits 159:115
    "disp_uop[115]", "disp_uop[116]", "disp_uop[117]", "disp_uop[118]", "disp_uop[119]", "disp_uop[120]", "disp_uop[121]", "disp_uop[122]",
    "disp_uop[123]", "disp_uop[124]", "disp_uop[125]", "disp_uop[126]", "disp_uop[127]", "disp_uop[128]", "disp_uop[129]", "disp_uop[130]",
    "disp_uop[131]", "disp_uop[132]", "disp_uop[133]", "disp_uop[134]", "disp_uop[135]", "disp_uop[136]", "disp_uop[137]", "disp_uop[138]",
    "disp_uop[139]", "disp_uop[140]", "disp_uop[141]", "disp_uop[142]", "disp_uop[143]", "disp_uop[144]", "disp_uop[145]", "disp_uop[146]",
    "disp_uop[147]", "disp_uop[148]", "disp_uop[149]", "disp_uop[150]", "disp_uop[151]", "disp_uop[152]", "disp_uop[153]", "disp_uop[154]",
    "disp_uop[155]", "disp_uop[156]", "disp_uop[157]", "disp_uop[158]", "disp_uop[159]",
    # lane 1, bits 319:275
    "disp_uop[275]", "disp_uop[276]", "disp_uop[277]", "disp_uop[278]", "disp_uop[279]", "disp_uop[280]", "disp_uop[281]", "disp_uop[282]",
    "disp_uop[283]", "disp_uop[284]", "disp_uop[285]", "disp_uop[286]", "disp_uop[287]", "disp_uop[288]", "disp_uop[289]", "disp_uop[290]",
    "disp_uop[291]", "disp_uop[292]", "disp_uop[293]", "disp_uop[294]", "disp_uop[295]", "disp_uop[296]", "disp_uop[297]", "disp_uop[298]",
    "disp_uop[299]", "disp_uop[300]", "disp_uop[301]", "disp_uop[302]", "disp_uop[303]", "disp_uop[304]", "disp_uop[305]", "disp_uop[306]",
    "disp_uop[307]", "disp_uop[308]", "disp_uop[309]", "disp_uop[310]", "disp_uop[311]", "disp_uop[312]", "disp_uop[313]", "disp_uop[314]",
    "disp_uop[315]", "disp_uop[316]", "disp_uop[317]", "disp_uop[318]", "disp_uop[319]",
    # lane 2, bits 479:435
    "disp_uop[435]", "disp_uop[436]", "disp_uop[437]", "disp_uop[438]", "disp_uop[439]", "disp_uop[440]", "disp_uop[441]", "disp_uop[442]",
    "disp_uop[443]", "disp_uop[444]", "disp_uop[445]", "disp_uop[446]", "disp_uop[447]", "disp_uop[448]", "disp_uop[449]", "disp_uop[450]",
    "disp_uop[451]", "disp_uop[452]", "disp_uop[453]", "disp_uop[454]", "disp_uop[455]", "disp_uop[456]", "disp_uop[457]", "disp_uop[458]",
    "disp_uop[459]", "disp_uop[460]", "disp_uop[461]", "disp_uop[462]", "disp_uop[463]", "disp_uop[464]", "disp_uop[465]", "disp_uop[466]",
    "disp_uop[467]", "disp_uop[468]", "disp_uop[469]", "disp_uop[470]", "disp_uop[471]", "disp_uop[472]", "disp_uop[473]", "disp_uop[474]",
    "disp_uop[475]", "disp_uop[476]", "disp_uop[477]", "disp_uop[478]", "disp_uop[479]",
    # lane 3, bits 639:595
    "disp_uop[595]", "disp_uop[596]", "disp_uop[597]", "disp_uop[598]", "disp_uop[599]", "disp_uop[600]", "disp_uop[601]", "disp_uop[602]",
    "disp_uop[603]", "disp_uop[604]", "disp_uop[605]", "disp_uop[606]", "disp_uop[607]", "disp_uop[608]", "disp_uop[609]", "disp_uop[610]",
    "disp_uop[611]", "disp_uop[612]", "disp_uop[613]", "disp_uop[614]", "disp_uop[615]", "disp_uop[616]", "disp_uop[617]", "disp_uop[618]",
    "disp_uop[619]", "disp_uop[620]", "disp_uop[621]", "disp_uop[622]", "disp_uop[623]", "disp_uop[624]", "disp_uop[625]", "disp_uop[626]",
    "disp_uop[627]", "disp_uop[628]", "disp_uop[629]", "disp_uop[630]", "disp_uop[631]", "disp_uop[632]", "disp_uop[633]", "disp_uop[634]",
    "disp_uop[635]", "disp_uop[636]", "disp_uop[637]", "disp_uop[638]", "disp_uop[639]",
]
reason = "reserved bits of the dispatch word, which the block does not read"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register file grants every access whatever its protection type"

[[allow]]
what = "unread_input"
names = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
    "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]",
    "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
    "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
    "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "registers are whole 32-bit words, so the two low address bits are not decoded, and only bits 1:0 of byte 0 are writable (CONTROL, COUNTER_CLEAR, MBIST_CONTROL), so the other data bits and byte strobes are not read"

# power
[power]
workload = "test=workload"
