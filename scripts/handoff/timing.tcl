set database $env(HANDOFF_DB)
set sdc $env(HANDOFF_SDC)
set output $env(HANDOFF_OUT)
set view $env(HANDOFF_VIEW)
foreach file [concat $database $sdc $env(HANDOFF_LIBS)] {
    if {![file readable $file]} {
        puts "handoff timing: missing input $file"
        exit 1
    }
}

# one corner in the session, so a model gets that corner's delays alone
foreach lib $env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $database
set level [[ord::get_db_block] getName]
source $env(RC_TCL)
define_process_corner -ext_model_index 0 $env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)

# the port budgets count from the mean clock arrival of the routed tree
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

switch $view {
    model {
        write_timing_model -library_name ${level}_$env(HANDOFF_CORNER) -cell_name $level $output
    }
    sdc {
        write_sdc -no_timestamp $output
    }
    default {
        puts "handoff timing: unknown view $view"
        exit 1
    }
}
if {![file exists $output] || [file size $output] == 0} {
    puts "handoff timing: $output not written"
    exit 1
}

# read back what was written
set reader [dict get {model read_liberty sdc read_sdc} $view]
if {[catch {$reader $output} message]} {
    puts "handoff timing: $output does not read back: $message"
    exit 1
}
puts "handoff timing: $output"
