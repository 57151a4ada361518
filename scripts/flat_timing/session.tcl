set top_dir $env(FLAT_TOP_DIR)
set member_dir $env(FLAT_MEMBER_DIR)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set session ${mode}_$corner
set members {u_member0 u_member1 u_member2 u_member3}
file mkdir $env(FLAT_REPORT_DIR)
set report [open $env(FLAT_REPORT_DIR)/$session.rpt w]
set failures {}

proc note {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# a script may put its main figures in the last line (headline)
set headline ""

proc finish {} {
    note ""
    foreach text $::failures {
        puts $::report "FAIL $text"
    }
    set figures [expr {$::headline eq "" ? "" : "$::headline, "}]
    if {[llength $::failures]} {
        note "$::title $::session: ${figures}FAIL, [llength $::failures] problems"
        close $::report
        exit 1
    }
    note "$::title $::session: ${figures}pass"
    close $::report
    exit 0
}

# a warning while reading names a cell, net or pin that one input has and
# another lacks, so it fails the run
proc read_checked {args} {
    set text ""
    if {[catch {with_output_to_variable text $args} message]} {
        puts $text
        set errors [lsearch -all -inline -glob [split $text \n] {*\[ERROR *}]
        fail "$args: [string trim [join [concat $errors [list $message]] { }]]"
        finish
    }
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[regexp {\[(WARNING|ERROR) } $line]} {
            fail [string trim $line]
        }
    }
}
