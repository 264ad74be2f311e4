# Parasitics of a routed DEF by OpenROAD's extractor, as the sign-off reads
# them, for a stage of the router that judges the routed layout.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance, so each takes the kit's
# value from its wire settings, which are in kilohms.
set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} { error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
