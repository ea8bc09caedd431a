# Extraction of a routed DEF, as sign-off makes it

if {[catch {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)

  # OpenROAD reads no cut resistance from the technology LEF
  foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
} error]} {
  puts "extraction failed: $error"
  exit 1
}
