# Parasitics of a routed level at one corner, from the route stage's extraction
# The kit has one set of extraction rules, so there is one extraction. The typical SPEF is that extraction
# as written. The slow and fast SPEFs are the same file with its capacitance unit set to 1.12 and 0.88 pF,
# the factors by which sign-off takes this kit's maximum and minimum capacitance. Resistance and every
# other value are the same in all three.
lassign $argv corner input output
set factors {slow 1.12 typ 1.0 fast 0.88}

set in [open $input r]
set text [read $in]
close $in
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $factors $corner] PF" text]} {
  error "$input has no capacitance unit of 1 PF"
}
set out [open $output w]
puts -nonewline $out $text
close $out
