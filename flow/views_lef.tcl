proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting VIEW_ODB ""]
if {$database eq ""} { error "VIEW_ODB is not set: the make target gives the level's path" }
set views_dir [setting VIEWS_DIR ""]
if {$views_dir eq ""} { error "VIEWS_DIR is not set: the make target gives the level's path" }
set top [setting TOP cowbell_sch]
# files are named after the level, which may differ from the cell
set view [setting VIEW_NAME $top]
file mkdir $views_dir
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# notch from the routing obstructions of the floorplan
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$notch eq ""} {
        set notch $rect
    } elseif {$rect ne $notch} {
        error "routing obstructions other than the notch: $rect and $notch"
    }
}
if {$notch eq "" || [lindex $notch 1] != [$die yMin]} {
    error "no notch on the south edge among the routing obstructions"
}
set notch [lmap value $notch {expr {double($value) / $dbu}}]
set die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# abstract
# -bloat_occupied_layers covers the whole die on every layer, notch included,
# and reaches a few nm past the south and north edges. each obstruction is
# clipped to the die and cut around the notch, where a neighbouring block sits.
set raw $views_dir/$view.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

proc minus_notch {rect} {
    lassign $rect x0 y0 x1 y1
    lassign $::die dx0 dy0 dx1 dy1
    set x0 [expr {max($x0, $dx0)}]
    set y0 [expr {max($y0, $dy0)}]
    set x1 [expr {min($x1, $dx1)}]
    set y1 [expr {min($y1, $dy1)}]
    lassign $::notch nx0 ny0 nx1 ny1
    if {$x0 >= $nx1 || $x1 <= $nx0 || $y0 >= $ny1 || $y1 <= $ny0} {
        return [list [list $x0 $y0 $x1 $y1]]
    }
    set pieces {}
    foreach piece [list \
        [list $x0 $y0 $nx0 $y1] \
        [list $nx1 $y0 $x1 $y1] \
        [list [expr {max($x0, $nx0)}] $ny1 [expr {min($x1, $nx1)}] $y1] \
        [list [expr {max($x0, $nx0)}] $y0 [expr {min($x1, $nx1)}] $ny0]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
            lappend pieces $piece
        }
    }
    return $pieces
}

set input [open $raw]
set output [open $views_dir/$view.lef w]
set in_obstruction 0
set cut 0
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
    } elseif {$in_obstruction && [lindex $words 0] eq "RECT"} {
        if {[llength $words] != 6} {
            error "unexpected obstruction line: $line"
        }
        foreach piece [minus_notch [lrange $words 1 4]] {
            puts $output "     RECT  [join [lmap value $piece {format %.3f $value}] { }] ;"
        }
        incr cut
        continue
    } elseif {$in_obstruction && [lindex $words 0] ni {LAYER}} {
        error "unexpected obstruction line: $line"
    }
    puts $output $line
}
close $input
close $output
file delete $raw
puts "views: $view.lef written, $cut obstructions cut around the notch [join $notch { }] um"
