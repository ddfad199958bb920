# TAP instruction table, read from the localparams and data registers of rtl/jtag_tap.sv
lassign $argv rtl_file table_file
set source [open $rtl_file]
set text [read $source]
close $source

proc localparam {text name} {
    if {![regexp "localparam logic \\\[(\\d+):0\\\] $name\\s*=\\s*(\\d+)'(\[bh\])(\[0-9A-Fa-f_\]+);" $text -> high width base digits]} {
        error "views_tap: no localparam $name in the TAP"
    }
    set digits [string map {_ ""} $digits]
    set value [expr {$base eq "h" ? "0x$digits" : "0b$digits"}]
    return [list [expr {$high + 1}] [expr {$value}]]
}

proc binary {value width} {
    return [format %0${width}b $value]
}

# Instruction codes follow the Instructions comment up to the first blank line
if {![regexp {// Instructions\n((?:[^\n]+\n)+)} $text -> block]} {
    error "views_tap: no instruction block in $rtl_file"
}
set names [regexp -all -inline {localparam logic \[\d+:0\] (\w+)} $block]
set names [lmap {match name} $names {set name}]
lassign [localparam $text IR_CAPTURE] ir_length capture
lassign [localparam $text IDCODE_VALUE] idcode_length idcode
if {![regexp {if \(!trst_n\) begin\s*instruction <= (\w+);} $text -> reset_instruction]} {
    error "views_tap: no reset value of the instruction register"
}

# Data register of each instruction that selects one, with its length taken from the shift in Shift-DR
set registers [dict create]
foreach {match select name} [regexp -all -inline {assign select_(\w+)\s*=\s*\(instruction == (\w+)\);} $text] {
    if {![regexp "SHIFT_DR && select_$select\\) begin\\s*data_shift <= \\{\[^\\n\]*tdi, data_shift\\\[(\\d+):1\\\]\\};" $text -> high]} {
        error "views_tap: no Shift-DR for $name"
    }
    dict set registers $name [list $name [expr {$high + 1}]]
}

set out [open $table_file w]
puts $out "# TAP instructions of the hdbtrx chip, from [file tail $rtl_file]"
puts $out "# Instruction register: $ir_length bits, captures [binary $capture $ir_length], least significant bit first."
puts $out "# $reset_instruction is selected by trst_n. IDCODE reads [format 0x%08X $idcode]. The TAP has no boundary register."
puts $out ""
puts $out [format "%-6s  %-14s  %-14s  %s" code instruction register bits]
foreach name [lsearch -all -inline -not -exact $names IR_CAPTURE] {
    lassign [localparam $text $name] width value
    lassign [expr {[dict exists $registers $name] ? [dict get $registers $name] : {BYPASS 1}}] register bits
    puts $out [format "%-6s  %-14s  %-14s  %s" [binary $value $width] $name $register $bits]
}
puts $out [format "%-6s  %-14s  %-14s  %s" other BYPASS BYPASS 1]
close $out
