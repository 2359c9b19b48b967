# INPUTS
foreach name {VIEWS_ODB VIEWS_RCX VIEWS_SPEF} {
  if {![info exists ::env($name)]} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach name {VIEWS_ODB VIEWS_RCX} {
  if {![file isfile $::env($name)]} {
    puts "ERROR: $name names no file ($::env($name))"
    exit 1
  }
}

# EXTRACTION
read_db $::env(VIEWS_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX)
write_spef $::env(VIEWS_SPEF)
puts "Wrote $::env(VIEWS_SPEF) with the rules of $::env(VIEWS_RCX)"
