# Flat synthesis at the slow corner
yosys -import

set top $::env(TOP)
set out $::env(FLOW_DIR)
set reports $::env(REPORT_DIR)

# Cell views
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# RTL
read_slang -D SYNTHESIS --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Registers keep their names within the hierarchy, which the SDC and the
# scan and timing reports rely on. Flattening would name a register after
# the upper alias of its output net, so its own wire is marked to win.
set registers {}
foreach cell [tee -q -s result.string select -list t:*dff* n:\$driver\$*] {
  regsub {^[^/]*/\$driver\$} $cell {} name
  regsub {\[.*$} $name {} name
  lappend registers "w:$name"
}
setattr -set register_name 1 {*}[lsort -unique $registers]

# Immediate assertions have no gates
chformal -remove
delete t:\$print

# Generic synthesis
synth -top $top -flatten -noabc {*}$::env(SYNTH_ARGS)
opt -purge

# Registers keep their RTL names, which the scan and timing reports rely on
yosys rename -wire -suffix _reg t:*DFF*

# Flops
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use
opt

# Combinational mapping
setundef -zero
set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD)"
close $constraints
abc {*}$lib_args {*}$dont_use -D $::env(CLOCK_PERIOD) -constr $out/abc.constr

# Netlist clean-up. Ports stay buses, as in the RTL, which the gate-level
# benches bind to.
splitnets
opt_clean -purge
hilomap -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUFFER)
opt_clean -purge

# Checks and reports
tee -o $reports/1_synth_check.rpt check -assert -mapped
tee -o $reports/1_synth_stat.rpt stat {*}$lib_args -liberty $::env(SYNTH_SEQ_LIB) {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
