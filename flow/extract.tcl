# The routed level's wires, extracted from its DEF with one corner's rules as sign-off extracts them
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
