# extraction of a routed database for the repair round
# It runs in a session of its own, because extract_parasitics drops the router's patches
# from the database that it reads. The database is read bare, without the flow's layer
# values, so that the wires are extracted exactly as sign-off extracts them.
read_db $::env(RESULTS_DIR)/$::env(LZP_ECO_ODB)

# cut resistances of the kit in ohms, which the technology LEF leaves at zero
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# the kit's one set of rules serves the slow and the fast corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(LZP_ECO_SPEF)
puts "extraction written"
