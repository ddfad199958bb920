# Final database and the libraries of the corners named in CORNERS
source flow/views_corners.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set views_dir $::env(VIEWS_DIR)
set top $::env(DESIGN_TOP)
file mkdir $views_dir

foreach lef $lef_files {
    read_lef $lef
}

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
if {[llength $corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

read_db $::env(FINAL_DB)

# Mode pins held by case analysis in the written SDC of a mode
proc mode_pins {mode} {
    set name $::views_dir/${::top}_$mode.sdc
    set channel [open $name]
    set text [read $channel]
    close $channel
    set pins [dict create]
    foreach {line value port} [regexp -all -inline {set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]} $text] {
        dict set pins $port $value
    }
    if {![dict size $pins]} {
        error "views: no case analysis in $name"
    }
    return $pins
}

# The pad that an output pin drives, through buffers and delay cells
proc pad_driven_by {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
        set next NULL
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set sink [$term getInst]
            set master [[$sink getMaster] getName]
            if {[string match sg13g2_IOPad* $master]} {
                return $sink
            }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set next [[$sink findITerm X] getNet]
            }
        }
        set net $next
    }
    error "views: [$inst getName]/$pin reaches no pad"
}
