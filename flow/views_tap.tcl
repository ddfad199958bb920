# TAP definition, read from the TAP and MBIST RTL
lassign $argv tap_file mbist_file table_file

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Any pattern that does not match stops the script, so a change in the RTL
# that the table cannot follow never yields a stale table.
proc match {pattern text what} {
    set groups [regexp -inline -- $pattern $text]
    if {![llength $groups]} {
        error "views_tap: cannot parse $what"
    }
    return [lrange $groups 1 end]
}

proc literal {width base digits} {
    set digits [string map {_ ""} $digits]
    return [expr {$base eq "h" ? "0x$digits" : "0b$digits"}]
}

proc localparam {text name} {
    lassign [match "localparam logic \\\[(\\d+):0\\\] $name\\s*=\\s*(\\d+)'(\[bh\])(\[0-9A-Fa-f_\]+);" \
        $text "localparam $name"] high width base digits
    if {$width != $high + 1} {
        error "views_tap: $name is $width bits in a $high:0 localparam"
    }
    return [list $width [expr {[literal $width $base $digits]}]]
}

proc binary {value width} {
    return [format %0${width}b $value]
}

proc width_of {text signal} {
    lassign [match "logic\\s+\\\[(\\d+):0\\\]\\s+$signal\\M" $text "width of $signal"] high
    return [expr {$high + 1}]
}

set tap [read_file $tap_file]
set mbist [read_file $mbist_file]

# Instruction register
set ir_length [width_of $tap instruction]
if {[width_of $tap ir_shift] != $ir_length} {
    error "views_tap: ir_shift and instruction differ in width"
}
set top_bit [expr {$ir_length - 1}]
match "ir_shift <= \\{tdi, ir_shift\\\[$top_bit:1\\\]\\};" $tap "the Shift-IR direction"
lassign [match {state == CAPTURE_IR\) begin\s*ir_shift <= (\w+);} $tap "the Capture-IR value"] capture_name
lassign [localparam $tap $capture_name] capture_width capture
if {$capture_width != $ir_length} {
    error "views_tap: $capture_name is not $ir_length bits"
}

# Instructions follow their comment up to the first blank line
lassign [match {// Instructions\n((?:[^\n]+\n)+)} $tap "the instruction block"] block
set instructions {}
foreach {line name} [regexp -all -inline {localparam logic \[\d+:0\] (\w+)} $block] {
    if {$name eq $capture_name} continue
    lassign [localparam $tap $name] width value
    if {$width != $ir_length} {
        error "views_tap: instruction $name is $width bits"
    }
    dict set instructions $value $name
}
if {![dict size $instructions]} {
    error "views_tap: no instructions"
}

# Reset of the instruction register, by trst_n and in Test-Logic-Reset
lassign [match {if \(!trst_n\) begin\s*instruction <= (\w+);\s*end else if \(state == (\w+)\) begin\s*instruction <= (\w+);} \
    $tap "the instruction reset"] trst_instruction reset_state state_instruction
lassign [match {if \(!trst_n\) begin\s*state <= (\w+);} $tap "the controller reset"] trst_state
lassign [match "$reset_state:\\s*state_next = tms \\? (\\w+) :" $tap "the $reset_state transition"] next_state
if {$next_state ne $reset_state || [regexp -all "state == $reset_state" $tap] != 1} {
    error "views_tap: $reset_state is not held by tms, or does more than load the instruction"
}

# Every flop that trst_n clears, with its value
set trst_values {}
foreach {block body} [regexp -all -inline {if \(!trst_n\) begin\n([^\n]*<=[^\n]*\n(?:[^\n]*<=[^\n]*\n)*)\s*end} $tap] {
    foreach {assignment flop value} [regexp -all -inline {(\w+) <= ([^;]+);} $body] {
        lappend trst_values $flop $value
    }
}
if {![dict exists $trst_values state] || ![dict exists $trst_values tdo_enable]} {
    error "views_tap: cannot parse the trst_n values"
}

# Data registers. Every select decodes one instruction, and the rest shift the bypass flop.
set selects [dict create]
foreach {line select name} [regexp -all -inline {assign select_(\w+)\s*=\s*\(instruction == (\w+)\);} $tap] {
    dict set selects $name $select
}
lassign [match {else if \(([^\n]+)\) begin\s*tdo_next = data_shift\[0\];\s*end else begin\s*tdo_next = bypass_reg;} \
    $tap "the TDO mux"] tdo_select
set listed [lsort [regexp -all -inline {\w+} $tdo_select]]
if {$listed ne [lsort [lmap select [dict values $selects] {set select select_$select}]]} {
    error "views_tap: the TDO mux selects {$listed}, the decoder [dict values $selects]"
}
lassign [match {state == CAPTURE_DR\) begin\s*bypass_reg <= 1'b(\d);\s*end else if \(state == SHIFT_DR\) begin\s*bypass_reg <= tdi;} \
    $tap "the bypass register"] bypass_capture

set registers [dict create BYPASS [list 1 "Capture-DR loads $bypass_capture"]]
dict for {name select} $selects {
    lassign [match "SHIFT_DR && select_$select\\) begin\\s*data_shift <= \\{\[^\\n\]*tdi, data_shift\\\[(\\d+):1\\\]\\};" \
        $tap "the Shift-DR of $name"] high
    lassign [match "CAPTURE_DR && select_$select\\) begin\\s*data_shift <= (\[^;\]+);" $tap "the Capture-DR of $name"] value
    dict set registers $name [list [expr {$high + 1}] $value]
}

# MBIST run request, raised at Update-IR and lowered at Capture-IR
lassign [match {state == CAPTURE_IR\) begin\s*(\w+) <= 1'b0;\s*end else if \(state == UPDATE_IR\) begin\s*\1 <= \(ir_shift == (\w+)\) && (\w+);} \
    $tap "the MBIST run request"] start_request start_instruction start_qualifier
if {![dict exists $instructions [lindex [localparam $tap $start_instruction] 1]]} {
    error "views_tap: $start_instruction is not an instruction"
}

# IDCODE, in the layout of IEEE 1149.1
#
# The version field comes from the revision ties, which revision_code sets to
# IDCODE_VALUE's own top four bits.
lassign [localparam $tap IDCODE_VALUE] idcode_width idcode
lassign [match {revision_code #\(\s*\.WIDTH \(4\),\s*\.VALUE \(IDCODE_VALUE\[31:28\]\)\s*\) \w+ \(\s*\.value \((\w+)\)} \
    $tap "the IDCODE version ties"] version_net
if {![dict exists $registers IDCODE] || [lindex [dict get $registers IDCODE] 0] != $idcode_width
    || [lindex [dict get $registers IDCODE] 1] ne "{$version_net, IDCODE_VALUE\[27:0\]}"
    || $idcode_width != 32 || !($idcode & 1)} {
    error "views_tap: IDCODE register does not load a 32-bit IDCODE_VALUE with bit 0 set"
}
set idcode_fields [list \
    31:28 version [format 0x%X [expr {$idcode >> 28}]] \
    27:12 "part number" [format 0x%04X [expr {($idcode >> 12) & 0xFFFF}]] \
    11:1 manufacturer [format 0x%03X [expr {($idcode >> 1) & 0x7FF}]] \
    0 fixed 1]

# MBIST_STATUS fields, from the captured concatenation
set status_name [dict get $instructions [lindex [localparam $tap MBIST_STATUS] 1]]
lassign [dict get $registers $status_name] status_length status_value
lassign [match "\\{\\d+'h0+, (\\w+)\\}" $status_value "the $status_name capture"] status_signal
lassign [match "assign $status_signal = (\\w+) \\? \\{(\[^\\}\]+)\\} : \\d+'h0+;" $tap "$status_signal"] status_qualifier status_terms
set status_fields {}
set bit $status_length
foreach term [lmap term [split $status_terms ,] {string trim $term}] {
    if {[regexp {^(\d+)'b(0+)$} $term -> width]} {
        set field "zero"
    } else {
        set width [width_of $tap $term]
        set field "$term\[[expr {$width - 1}]:0\]"
    }
    lappend status_fields "[expr {$bit - 1}]:[expr {$bit - $width}]" $field $width
    incr bit -$width
}
if {$bit != 0} {
    error "views_tap: $status_signal is [expr {$status_length - $bit}] bits, the register $status_length"
}

# Macro behind each done and fail bit, from the sequencers' read data in mbist.sv
proc macros_of {mbist sequencer} {
    set pattern [string map [list @ $sequencer] {@ \(.*?\.read_data \(\{([^\}]+)\}\)}]
    lassign [match $pattern $mbist "the read data of $sequencer"] terms
    set macros {}
    foreach term [lreverse [lmap term [split $terms ,] {string trim $term}]] {
        lassign [match {^(\w+?)_(?:rdata|read_data)$} $term "the macro of $term"] macro
        lappend macros u_$macro
    }
    return $macros
}
set line_buffers [macros_of $mbist u_line_buffer_sequencer]
set fifo_slices [macros_of $mbist u_fifo_sequencer]
match {assign fail = \{fifo_fail, line_buffer_fail\};} $mbist "the fail bit order"
match "assign done = \\{\\{[llength $fifo_slices]\\{fifo_done\\}\\}, \\{[llength $line_buffers]\\{line_buffer_done\\}\\}\\};" \
    $mbist "the done bit order"
set macros [concat $line_buffers $fifo_slices]

# Table
set out [open $table_file w]
puts $out "TAP of hdbtrx_chip, from [file tail $tap_file] and [file tail $mbist_file]"
puts $out ""
puts $out "Instruction register"
puts $out "  Length $ir_length bits, shifted in and out least significant bit first."
puts $out "  Capture-IR loads [binary $capture $ir_length]."
puts $out "  trst_n low puts the controller in [string map {_ -} $trst_state] and loads $trst_instruction."
puts $out "  [string map {_ -} $reset_state] (five TCK edges with tms high) loads $state_instruction."
puts $out ""
puts $out "Reset"
puts $out "  trst_n is asynchronous and active low. While it is low these flops hold:"
dict for {flop value} $trst_values {
    if {[regexp {^[A-Z_]+$} $value]} {
        lassign [localparam $tap $value] width code
        append value " ([binary $code $width])"
    }
    puts $out [format "    %-20s  %s" $flop $value]
}
puts $out "  [string map {_ -} $reset_state] reloads only the instruction."
puts $out "  Capture-IR lowers $start_request, and a lowered request starts nothing."
puts $out ""
puts $out "Instructions"
puts $out [format "  %-6s  %-14s  %-14s  %-6s  %s" code instruction register length action]
for {set code 0} {$code < (1 << $ir_length)} {incr code} {
    set name [expr {[dict exists $instructions $code] ? [dict get $instructions $code] : "unused"}]
    set register [expr {[dict exists $registers $name] ? $name : "BYPASS"}]
    set action ""
    if {$name eq $start_instruction} {
        set action "Update-IR raises $start_request while $start_qualifier is 1, and its rising edge starts MBIST"
    } elseif {$name eq $trst_instruction} {
        set action "reset instruction"
    }
    puts $out [format "  %-6s  %-14s  %-14s  %-6s  %s" [binary $code $ir_length] $name $register \
        [lindex [dict get $registers $register] 0] $action]
}
puts $out ""
puts $out "Data registers (shifted least significant bit first)"
puts $out "  BYPASS, 1 bit, Capture-DR loads $bypass_capture."
puts $out "  IDCODE, $idcode_width bits, Capture-DR loads [format 0x%08X $idcode]."
foreach {bits field value} $idcode_fields {
    puts $out [format "    %-6s  %-14s  %s" $bits $field $value]
}
puts $out "  $status_name, $status_length bits, Capture-DR loads {$status_terms} while $status_qualifier is 1, else 0."
foreach {bits field width} $status_fields {
    puts $out [format "    %-6s  %s" $bits $field]
}
puts $out "  Bit i of done and fail is macro i:"
foreach index [lsearch -all $macros *] {
    puts $out [format "    %-6s  %s" $index [lindex $macros $index]]
}
close $out
puts "views_tap: [dict size $instructions] named instructions, [dict size $registers] data registers"
