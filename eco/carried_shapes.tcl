# What revision B carries from revision A, one shape a line, from a DEF

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
read_def $::env(SHAPES_DEF)
set block [ord::get_db_block]
set lines {}

proc box_text {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Outline, rows and tracks
lappend lines "die [box_text [$block getDieArea]]"
lappend lines "core [box_text [$block getCoreArea]]"
foreach row [$block getRows] {
    lappend lines "row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing] [$row getDirection]"
}
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lappend lines "tracks x $layer [$grid getGridPatternX $i]"
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lappend lines "tracks y $layer [$grid getGridPatternY $i]"
    }
}

# Pins, signal and supply
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend lines "pin $name [$bterm getSigType] [$bterm getIoType]"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines "pin $name [$bpin getPlacementStatus] [[$box getTechLayer] getName] [box_text $box]"
        }
    }
}

# Macros, regions and blockages
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend lines "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend lines "region [$region getName] [$region getRegionType] [box_text $box]"
    }
}
foreach blockage [$block getBlockages] {
    lappend lines "blockage [box_text [$blockage getBBox]] [$blockage getMaxDensity] [$blockage isSoft]"
}

# Supply grid: every wire and via of the special nets, and the vias that they use
set vias {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set name [$net getName]
    lappend lines "supply $name [$net getSigType]"
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                    dict set vias [$via getName] $via
                }
                lappend lines "supply $name [$swire getWireType] via [$via getName] [$sbox getViaXY] [$sbox getWireShapeType]"
            } else {
                lappend lines "supply $name [$swire getWireType] [[$sbox getTechLayer] getName] [box_text $sbox] [$sbox getWireShapeType]"
            }
        }
    }
}
dict for {name via} $vias {
    foreach box [$via getBoxes] {
        lappend lines "via $name [[$box getTechLayer] getName] [box_text $box]"
    }
}

# An empty part of the listing would compare equal to another empty one. The street blockages are removed at
# detailed placement, so a final layout may have none.
set required {die core row tracks pin macro region blockage supply via}
if {[info exists ::env(SHAPES_OPTIONAL)]} {
    set required [lmap kind $required {
        if {$kind in $::env(SHAPES_OPTIONAL)} continue
        set kind
    }]
}
foreach kind $required {
    if {[llength [lsearch -all -glob $lines "$kind *"]] == 0} {
        error "[file tail $::env(SHAPES_DEF)] has no $kind shapes"
    }
}

set channel [open $::env(SHAPES_FILE) w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "[llength $lines] shapes from [file tail $::env(SHAPES_DEF)]"
