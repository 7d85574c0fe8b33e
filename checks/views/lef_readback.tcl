set check "VIEWS LEF"

proc abort {message} {
    puts "$::check FAIL: $message"
    exit 1
}

foreach name {VIEWS_TOP VIEWS_CLUSTER} {
    if {![info exists ::env($name)]} {
        abort "$name is not set"
    }
}
source flow/kit.tcl
set views [dict create beam_cluster $::env(VIEWS_CLUSTER) cpt_top $::env(VIEWS_TOP)]

# KIT AND ABSTRACTS
# The abstracts are read last, as a chip reads them over the kit's own LEFs.
set lefs [list $tech_lef $cell_lef]
foreach macro $kit_srams {
    lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}
dict for {level folder} $views {
    lappend lefs $folder/$level.lef
}
foreach lef $lefs {
    if {![file readable $lef]} {
        abort "LEF $lef is missing"
    }
    utl::teeStringBegin
    set failed [catch {read_lef $lef} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        abort "cannot read $lef: $message"
    }
    if {[regexp -line {^\[(ERROR|WARNING) [^\n]*} $output found]} {
        abort "$lef: $found"
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# EACH ABSTRACT
set failures {}
foreach level {beam_cluster cpt_top} {
    source flow/$level.tcl
    set master ""
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster $level]
        if {$found ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        abort "no LEF macro $level"
    }
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    puts [format "%s: class %s, %.2f x %.2f um" $level [$master getType] $width $height]
    if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
        lappend failures "$level is not a block of positive size"
    }

    # Pins by use and layer
    set signals {}
    set layers [dict create]
    set supplies [dict create]
    foreach terminal [$master getMTerms] {
        set use [$terminal getSigType]
        set shapes 0
        foreach pin [$terminal getMPins] {
            foreach box [$pin getGeometry] {
                incr shapes
                dict set layers $use [lsort -unique [concat [expr {[dict exists $layers $use] ? [dict get $layers $use] : {}}] [[$box getTechLayer] getName]]]
                if {$use in {POWER GROUND}} {
                    dict lappend supplies [$terminal getName] [[$box getTechLayer] getName]
                }
            }
        }
        if {!$shapes} {
            lappend failures "$level pin [$terminal getName] has no shape"
        }
        if {$use in {SIGNAL CLOCK}} {
            lappend signals [$terminal getName]
        }
    }
    dict for {use names} $layers {
        puts [format "  %-6s pins on %s" $use [join $names {, }]]
    }
    puts "  [llength $signals] signal pins, supplies [join [dict keys $supplies] {, }]"
    foreach supply {VDD VSS} {
        if {![dict exists $supplies $supply]} {
            lappend failures "$level has no $supply pin"
        } elseif {[lsort -unique [dict get $supplies $supply]] ne $supply_layer} {
            lappend failures "$level $supply is on [lsort -unique [dict get $supplies $supply]], not $supply_layer"
        }
    }
    foreach layer [dict get $layers SIGNAL] {
        if {$layer ni $pin_layers} {
            lappend failures "$level has signal pins on $layer, outside $pin_layers"
        }
    }

    # Obstructions
    set blocked [dict create]
    foreach box [$master getObstructions] {
        dict incr blocked [[$box getTechLayer] getName]
    }
    if {![dict size $blocked]} {
        lappend failures "$level has no obstruction"
    }
    dict for {layer count} $blocked {
        puts "  obstruction on $layer, $count shapes"
    }

    # The abstract must carry exactly the pins of the level's timing model, supplies included
    set library [dict get $views $level]/${level}_$corner_name.lib
    if {![file readable $library]} {
        abort "Liberty $library is missing"
    }
    set handle [open $library]
    set ports [lsort [lmap {line port} [regexp -all -inline -line {^\s*pin\("?([^")]+)"?\)} [read $handle]] {set port}]]
    close $handle
    set terminals [lsort [lmap terminal [$master getMTerms] {$terminal getName}]]
    set missing [lmap port $ports {expr {$port in $terminals ? [continue] : $port}}]
    set extra [lmap pin $terminals {expr {$pin in $ports ? [continue] : $pin}}]
    if {![llength $ports]} {
        lappend failures "$library has no pin"
    }
    if {[llength $missing] || [llength $extra]} {
        lappend failures "$level LEF and Liberty differ: [llength $missing] pins only in the Liberty ([lrange $missing 0 4]), [llength $extra] only in the LEF ([lrange $extra 0 4])"
    }
    puts "  [llength $terminals] pins in the LEF, [llength $ports] in the Liberty at $corner_name"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "error: $failure"
    }
    puts "$check FAIL: [llength $failures] failures"
    exit 1
}
puts "$check PASS: [llength $lefs] LEFs read, abstracts of beam_cluster and cpt_top"
