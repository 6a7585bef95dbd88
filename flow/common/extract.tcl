# Parasitics of a routed DEF with the platform's OpenRCX rules, one SPEF for every corner

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The extractor takes a via's resistance from its cut layer, which the
# technology LEF leaves at zero. The values are those of the platform's
# setRC.tcl, in ohm a cut. Without them the worst bus wire of run 10 read
# 4.4 kohm instead of 8.9.
set tech [[ord::get_db] getTech]
foreach {layers resistance} {{V1 V2 V3} 17.2 {V4 V5} 11.8 {V6 V7} 8.2 {V8 V9} 6.3} {
    foreach name $layers {
        [$tech findLayer $name] setResistance $resistance
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
