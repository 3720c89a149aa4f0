# Merge partition
include = ["signoff/grd_merge.limits.toml", "signoff/grd_merge.sources.toml"]
design = "designs/grd_merge.json"
patience = 3.0

[files]
synth = "build/grd_merge/synth.v"
odb = "build/grd_merge/final.odb"
gds = "build/grd_merge/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grd_merge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_merge.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, in the floorplan and placement stages"

[[macro]]
name = "fakeram7_256x256"

[[timing.port]]
name = "flush*_grant"
modes = ["func"]
output_ns = [-0.01, 0.68]

[[timing.port]]
name = "flush*_req"
modes = ["func"]
input_ns = [0.025, 0.69]

# Cells 4 to 7 of flush ports 0 to 2 (bits 144 to 287) come from the split stations, the rest from the join
# stations, and the two parts have budgets of their own: an entry a bit, from the functional SDC.
# BEGIN far flush bits, written by scripts/far_port_entries.py; do not edit by hand
[[timing.port]]
name = "flush0_data[144]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[145]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[146]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[147]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[148]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[149]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[150]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[151]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[152]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[153]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[154]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[155]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[156]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[157]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[158]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[159]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[160]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[161]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[162]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[163]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[164]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[165]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[166]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[167]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[168]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[169]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[170]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[171]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[172]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[173]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[174]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[175]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[176]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[177]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[178]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[179]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[180]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[181]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[182]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[183]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[184]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[185]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[186]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[187]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[188]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[189]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[190]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[191]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[192]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[193]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[194]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[195]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[196]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[197]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[198]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[199]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[200]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[201]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[202]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[203]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[204]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[205]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[206]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[207]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[208]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[209]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[210]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[211]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[212]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[213]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[214]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[215]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[216]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[217]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[218]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[219]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[220]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[221]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[222]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[223]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[224]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[225]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[226]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[227]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[228]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[229]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[230]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[231]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[232]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[233]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[234]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[235]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[236]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[237]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[238]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[239]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[240]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[241]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[242]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[243]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[244]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[245]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[246]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[247]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[248]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[249]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[250]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[251]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[252]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[253]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[254]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[255]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[256]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[257]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[258]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[259]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[260]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[261]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[262]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[263]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[264]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[265]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[266]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[267]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[268]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[269]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[270]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[271]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[272]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[273]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[274]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[275]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[276]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[277]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[278]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[279]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[280]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[281]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[282]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[283]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[284]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[285]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[286]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush0_data[287]"
modes = ["func"]
input_ns = [0.08, 0.75]

[[timing.port]]
name = "flush1_data[144]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[145]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[146]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[147]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[148]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[149]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[150]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[151]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[152]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[153]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[154]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[155]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[156]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[157]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[158]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[159]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[160]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[161]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[162]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[163]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[164]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[165]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[166]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[167]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[168]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[169]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[170]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[171]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[172]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[173]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[174]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[175]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[176]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[177]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[178]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[179]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[180]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[181]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[182]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[183]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[184]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[185]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[186]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[187]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[188]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[189]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[190]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[191]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[192]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[193]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[194]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[195]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[196]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[197]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[198]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[199]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[200]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[201]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[202]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[203]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[204]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[205]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[206]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[207]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[208]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[209]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[210]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[211]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[212]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[213]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[214]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[215]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[216]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[217]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[218]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[219]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[220]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[221]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[222]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[223]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[224]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[225]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[226]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[227]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[228]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[229]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[230]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[231]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[232]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[233]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[234]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[235]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[236]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[237]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[238]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[239]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[240]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[241]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[242]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[243]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[244]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[245]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[246]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[247]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[248]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[249]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[250]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[251]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[252]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[253]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[254]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[255]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[256]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[257]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[258]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[259]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[260]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[261]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[262]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[263]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[264]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[265]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[266]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[267]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[268]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[269]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[270]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[271]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[272]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[273]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[274]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[275]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[276]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[277]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[278]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[279]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[280]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[281]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[282]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[283]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[284]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[285]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[286]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush1_data[287]"
modes = ["func"]
input_ns = [0.08, 0.67]

[[timing.port]]
name = "flush2_data[144]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[145]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[146]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[147]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[148]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[149]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[150]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[151]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[152]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[153]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[154]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[155]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[156]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[157]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[158]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[159]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[160]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[161]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[162]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[163]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[164]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[165]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[166]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[167]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[168]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[169]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[170]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[171]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[172]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[173]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[174]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[175]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[176]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[177]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[178]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[179]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[180]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[181]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[182]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[183]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[184]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[185]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[186]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[187]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[188]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[189]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[190]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[191]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[192]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[193]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[194]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[195]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[196]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[197]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[198]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[199]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[200]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[201]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[202]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[203]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[204]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[205]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[206]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[207]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[208]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[209]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[210]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[211]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[212]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[213]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[214]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[215]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[216]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[217]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[218]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[219]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[220]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[221]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[222]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[223]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[224]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[225]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[226]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[227]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[228]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[229]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[230]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[231]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[232]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[233]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[234]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[235]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[236]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[237]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[238]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[239]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[240]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[241]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[242]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[243]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[244]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[245]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[246]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[247]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[248]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[249]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[250]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[251]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[252]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[253]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[254]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[255]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[256]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[257]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[258]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[259]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[260]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[261]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[262]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[263]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[264]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[265]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[266]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[267]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[268]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[269]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[270]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[271]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[272]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[273]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[274]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[275]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[276]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[277]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[278]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[279]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[280]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[281]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[282]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[283]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[284]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[285]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[286]"
modes = ["func"]
input_ns = [0.08, 0.54]

[[timing.port]]
name = "flush2_data[287]"
modes = ["func"]
input_ns = [0.08, 0.54]

# END far flush bits

[[timing.port]]
name = "flush3_*"
modes = ["func"]
input_ns = [0.025, 0.465]

[[timing.port]]
name = "flush0_*"
modes = ["func"]
input_ns = [0.025, 0.33]

[[timing.port]]
name = "flush1_*"
modes = ["func"]
input_ns = [0.025, 0.33]

[[timing.port]]
name = "flush2_*"
modes = ["func"]
input_ns = [0.025, 0.33]

[[timing.port]]
name = "tile_free_*"
modes = ["func"]
output_ns = [-0.01, 0.32]

[[timing.port]]
name = "tile_close_*"
modes = ["func"]
input_ns = [0.025, 0.64]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.68]

[[timing.port]]
name = "drain_ready"
modes = ["func"]
input_ns = [-0.01, 0.4]

[[timing.port]]
name = "drain_*"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.15]
output_ns = [0.0, 3.15]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [-0.01, 3.0]
