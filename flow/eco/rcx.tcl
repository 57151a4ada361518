# release 1.2: a routed layout extracted as sign-off extracts it, for the
# timing ECO's timer (see timing.tcl): the open extractor that the kit's
# rules are written for, from the layout's DEF, with the technology LEF's cut
# resistances, one nominal extraction written as SPEF
#
#   RCX_LEFS   technology, cell, memory and partition LEFs
#   RCX_DEF    the routed layout
#   RCX_RULES  the extraction rules
#   RCX_SPEF   the SPEF written
foreach lef $env(RCX_LEFS) {
    read_lef $lef
}
read_def $env(RCX_DEF)
source [file dirname [info script]]/timing.tcl
eco_kit_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $env(RCX_SPEF)
