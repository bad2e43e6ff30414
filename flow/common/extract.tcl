# Extraction of a copy of a database, for eco.tcl, which reads the SPEF
# back. It runs in a session of its own because extract_parasitics
# re-encodes the wires of the database that it reads and drops the router's
# patches (run r26).
# EXTRACT_ODB: the copy; EXTRACT_RULES: corner and rules file, in pairs;
# EXTRACT_DIR: where eco_CORNER.spef is written.
read_db $::env(EXTRACT_ODB)
foreach {corner rules} $::env(EXTRACT_RULES) {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(EXTRACT_DIR)/eco_$corner.spef
}
