# Budgie-TDCR tile flow checks

# Read a constraint file and stop on any name that matches nothing.
proc read_constraints {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        utl::error FLW 10 "$file: $message"
    }
    if {[regexp -line {^.*(not found|no valid objects).*$} $messages line]} {
        utl::error FLW 11 "$file matches nothing: $line"
    }
}

# Stop on a cell whose supply pin is left open.
proc require_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 12 "$open supply pins are not connected."
    }
}

# Stop on a timing endpoint that no constraint reaches.
proc require_constrained {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {There are ([0-9]+) unconstrained endpoints} $messages -> count]} {
        utl::error FLW 13 "$count endpoints are unconstrained."
    }
}
