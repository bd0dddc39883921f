# ---------------------------------------------------------------------------
# extract.tcl: parasitics of a routed stage, as sign-off extracts them
# ---------------------------------------------------------------------------

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances of the stage
# The technology LEF gives none, so the stage passes those that setRC.tcl set in its own session.
set tech [ord::get_db_tech]
dict for {layer ohms} $::env(EXTRACT_CUTS) {
    [$tech findLayer $layer] setResistance $ohms
}

# One model in the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
