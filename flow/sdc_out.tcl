# The port budgets' reference pins are left out of the written SDC: OpenROAD stops with ORD-2018 in
# the arrival search when it reads such a pin's name back on the routed database. The stages that time
# the ports source the project's SDC again, which chooses the pins anew.
proc write_sdc_unreferenced {path} {
    write_sdc -no_timestamp $path
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}
