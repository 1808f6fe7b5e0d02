# CORNER EXTRACTION
# One rule set a session: maximum RC for the slow corner, nominal for the
# typical, minimum for the fast. The routed DEF is read, as sign-off reads it.
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The technology LEF gives the cuts no resistance, so they take the kit's
# typical rescap values (ohms a cut).
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(SPEF_OUT)
