# Sequencer mutant writer
# Usage: tclsh sequencer_mutant.tcl SOURCE TARGET WRITER TERM
# Writes SOURCE as module mac_sequencer_mutant, in which the read-after-write
# check of the candidate against the token WRITER (issue_token, stage0,
# stage1 or stage2) has its terms TERM (low_low, low_high, high_low or
# high_high, separated by commas) stuck at 0.

lassign $argv source target writer term

set file [open $source]
set text [read $file]
close $file

# Replace a piece of text that must occur exactly once
proc replace_once {text from to} {
    set first [string first $from $text]
    if {$first < 0 || [string first $from $text [expr {$first + 1}]] >= 0} {
        puts stderr "sequencer_mutant: expected exactly one '$from'"
        exit 1
    }
    return [string replace $text $first [expr {$first + [string length $from] - 1}] $to]
}

# Rename the module
set text [replace_once $text "module mac_sequencer (" "module mac_sequencer_mutant ("]

# Copy the hazard function with the term stuck at 0
set start [string first "  function automatic logic reads_written(" $text]
set end [string first "  endfunction\n" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "sequencer_mutant: reads_written not found"
    exit 1
}
set function [string range $text $start [expr {$end + [string length "  endfunction\n"] - 1}]]
set function [replace_once $function "reads_written(" "reads_written_stuck("]
foreach name [split $term ,] {
    if {![regsub -line "^    $name = .*;$" $function "    $name = 1'b0;" function]} {
        puts stderr "sequencer_mutant: no term $name in reads_written"
        exit 1
    }
}
set text "[string range $text 0 [expr {$start - 1}]]$function\n[string range $text $start end]"

# Use the copy for the one writer
set text [replace_once $text "reads_written(candidate, $writer)" "reads_written_stuck(candidate, $writer)"]

set file [open $target w]
puts -nonewline $file "// Written by formal/sequencer_mutant.tcl from $source ($writer, $term stuck at 0)\n$text"
close $file
puts "sequencer_mutant: wrote $target with $term of $writer stuck at 0"
