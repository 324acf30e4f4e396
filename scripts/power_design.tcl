# The design at the typical corner for the power scripts: the kit's LVT and
# SLVT Liberty at TT, the macros' views, the database and the functional
# SDC, with the clocks propagated once the tree is built (when the core_clk
# port drives no flop or clock gate directly). Sets ::macros and ::block.
proc load_typical_design {odb sdc} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_message STA 1212
  suppress_message STA 1140
  foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
        SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
      read_liberty $library_dir/asap7sc7p5t_$name
    }
  }
  set ::macros {fakeram_32x46 fakeram_256x128}
  foreach macro $::macros {
    read_liberty $library_dir/$macro.lib
  }
  read_db $odb
  set ::block [ord::get_db_block]
  set port_loads [lmap iterm [[[$::block findBTerm core_clk] getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
  set ::clock_tree_built [expr {[llength $port_loads] > 0 && [lsearch -regexp $port_loads {^(SDF|DFF|ICG)}] < 0}]
  read_sdc $sdc
}
