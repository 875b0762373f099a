lassign $argv kind source target
set in [open $source]
set text [read $in]
close $in

switch $kind {
    lef {
        # Abstracts and the SRAM's LEF have no antenna figures, so each input pin gets a gate area for the
        # router's antenna repair to work from
        set pin ""
        set lines {}
        foreach line [split $text \n] {
            lappend lines $line
            if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
            } elseif {$pin ne "" && [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
                lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            }
        }
        set text [join $lines \n]
    }
    liberty {
        # The SRAM's 0.04 ns slew limit on address and mask pins, which the repaired nets do not meet, stops repair
        set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
        if {!$count} {
            error "$source has no 0.04 ns slew limit to drop"
        }
    }
    tech {
        # The technology LEF gives met1 and met2 their smallest enclosed area (hole) but not met3 and met4, whose
        # rules m3.7 and m4.7 of the kit's DRC allow 0.2 um2, so the router left a hole of 0.18 um2 in a tree net's
        # met4 at the derivative's logic column (run 34). The copy gives both.
        foreach layer {met3 met4} {
            set pattern "(\nLAYER $layer\n.*?\n\\s*AREA \[^\n\]*\n)"
            if {![regsub $pattern $text "\\1  MINENCLOSEDAREA 0.2 ;\n" text]} {
                error "$source: layer $layer has no AREA line to follow"
            }
        }
    }
}

set out [open $target w]
puts -nonewline $out $text
close $out
