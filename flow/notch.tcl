# drivers of nets round the notch, shared by the ECO stage and the hold round
# a net with pins in both legs below the notch top detours round the notch,
# while repair_design judges it on a Steiner tree straight across the notch,
# and a buffer that it puts on such a net near the driver is left with the
# whole detour. every buffer weaker than BUFx6f that drives such a net is
# therefore made a BUFx6f. the ECO stage calls this before its slew repair and
# again after its setup repair, and the hold round after its slew and setup
# repairs, for the buffers that they insert.
proc strengthen_notch_drivers {block} {
    set die [$block getDieArea]
    set notch_west [expr {[$die xMin] + [$die dx] / 4}]
    set notch_east [expr {[$die xMin] + 3 * [$die dx] / 4}]
    set notch_top [expr {[$die yMin] + [$die dy] / 3}]
    set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set west 0
        set east 0
        set driver ""
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            if {$y < $notch_top && $x < $notch_west} {
                set west 1
            }
            if {$y < $notch_top && $x > $notch_east} {
                set east 1
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$west && $east && $driver ne ""
                && [regexp {^BUFx(2|3|4|4f|5)_ASAP7} [[$driver getMaster] getName]]} {
            puts "eco: [$driver getName] ([[$driver getMaster] getName]) drives [$net getName] round the notch,\
                made [$strong_buffer getName]"
            $driver swapMaster $strong_buffer
            incr count
        }
    }
    return $count
}
