yosys -import
source flow/common/lists.tcl

set design ldpc_partition
set out $::env(OUT_DIR)
set tech $::env(TECH_DIR)

# LIBRARIES
# Cells and SRAMs come in as black boxes, so that the RTL's clock gates and SRAM wrappers can name them
set libs [read_list $tech/libs.synth]
foreach lib $libs {
  read_liberty -lib $lib
}
set macro_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_liberty -lib $macro_lib

# ELABORATION
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# GENERIC SYNTHESIS
# No adder map and no early ABC pass, so that ABC maps every adder for delay at the slow corner
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Every flop is named after the register it holds, which keeps names stable for equivalence and scan
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOP MAPPING
set dont_use {}
foreach cell [read_list $tech/dont_use.synth] {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
dfflibmap {*}$liberty {*}$dont_use
opt

# LOGIC MAPPING
# ABC maps for area. With the core period as delay target the partition had 79,076 logic cells, over the size
# limit of 78,000, and 88 ps of placed slack to give away. Mapping for area gives 61,606, and repair after
# placement sizes the few paths that need it.
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
abc {*}$liberty {*}$dont_use -constr $constraints
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CHECKS AND REPORTS
check -assert -mapped
tee -o $out/stat.txt stat {*}$liberty -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
