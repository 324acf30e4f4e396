# The spare map of the final database, as a hand-off view
source flow/spares.tcl
read_db $::env(FLOW_DIR)/final.odb
puts "spare map: [write_spare_map $::env(SPARE_MAP)] spare cells in $::env(SPARE_MAP)"
