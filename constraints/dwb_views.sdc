# dwb timing views (ps, fF): the functional constraints without the port drivers

# The functional file is read line for line, less its set_driving_cell
# commands. A driving cell on the clock ports would be counted into every
# arc of the written models, and the top brings its own drivers anyway.
set functional [open [file join [file dirname [info script]] dwb_func.sdc]]
set commands {}
foreach line [split [read $functional] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[regexp {\\\s*$} $line]} {
            error "dwb_views.sdc: a set_driving_cell line continues on the next line"
        }
        continue
    }
    lappend commands $line
}
close $functional
eval [join $commands "\n"]
