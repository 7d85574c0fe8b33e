source $::env(FLOW_DIR)/load.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $hard_blocks {
    read_lef $::env(BUILD)/$block/abstract/$block.lef
}
read_verilog $out/synth.v
link_design $level
read_sdc $::env(SDC_FUNC)

# ABC BUFFERS
remove_buffers

# MEASURED AREA
# Flops count at the size of their scan twins, since scan replacement follows the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set block_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        if {[$master getName] in $hard_blocks} {
            lappend block_insts $inst
        } else {
            set macro_area [expr {$macro_area + $area}]
        }
        continue
    }
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] match base]} {
        set twin [$db findMaster sg13g2_s$base]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# GROWTH AFTER SYNTHESIS
# Scan, the clock tree and repair grew the cluster's cells by 23.1% from synthesis to the
# patched layout of run bc-15 (781,842 to 962,490 um2), and the top's by 32% to top-18, so
# each core is sized for 56% after growth. The top takes 1.34, which puts its band near 55.5%.
# The cluster takes 1.238, which gives it 560 rows at its frozen width, the most that its
# frozen height holds.
set growth [dict create beam_cluster 1.238 cpt_top 1.34]
set core_area [expr {($cell_area * [dict get $growth $level] + $macro_area) / $utilisation}]

# OUTLINE
set site_width 0.48
set row_height 3.78
if {$level eq "beam_cluster"} {
    # Cluster width is chosen so that four clusters in a row under the top's band give
    # the top's core its aspect ratio; the band's area comes from the top's synthesis.
    set handle [open $::env(BUILD)/cpt_top/synth_area.txt]
    set top_figures [read $handle]
    close $handle
    set band_area [expr {([dict get $top_figures cell_area] * [dict get $growth cpt_top] + [dict get $top_figures macro_area]) / $utilisation}]
    set low 300.0
    set high 2000.0
    for {set step 0} {$step < 60} {incr step} {
        set core_width [expr {($low + $high) / 2}]
        set die_width [expr {$core_width + 2 * ceil($core_margin / $site_width) * $site_width}]
        set die_height [expr {$core_area / $core_width + 2 * ceil($core_margin / $row_height) * $row_height}]
        set top_width [expr {4 * $die_width + 3 * $channel}]
        set top_height [expr {$die_height + $band_area / $top_width}]
        if {$top_width / $top_height > $top_aspect} {
            set high $core_width
        } else {
            set low $core_width
        }
    }
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
} else {
    # The band spans four clusters and three channels, so its height follows from its area
    set cluster [lindex $block_insts 0]
    set cluster_width [expr {[[$cluster getMaster] getWidth] / 1e3}]
    set cluster_height [expr {[[$cluster getMaster] getHeight] / 1e3}]
    set core_width [expr {4 * $cluster_width + 3 * $channel}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set band_height [expr {$core_area / $core_width}]
    set core_height [expr {ceil(($cluster_height + $band_height) / $row_height) * $row_height}]
}
# Rows start on the site grid counted from the die origin, so the margins are whole sites and rows
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# FROZEN OUTLINE
# The outline fixed at RTL freeze bounds each side. A derived side that is wider is cut back
# to the frozen one, and the height then follows from the core area again.
lassign $die_limit limit_width limit_height
if {$die_width > $limit_width + 1e-6} {
    puts [format "derived die width %.2f um exceeds the frozen %.2f um, which is used" $die_width $limit_width]
    set die_width $limit_width
    set core_width [expr {$die_width - 2 * $margin_x}]
    if {$level eq "beam_cluster"} {
        set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
        set die_height [expr {$core_height + 2 * $margin_y}]
    }
}
if {$die_height > $limit_height + 1e-6} {
    puts [format "derived die height %.2f um exceeds the frozen %.2f um, which is used" $die_height $limit_height]
    set die_height $limit_height
    set core_height [expr {$die_height - 2 * $margin_y}]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
lassign $track_pitch pitch_x pitch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS AND PINS
source $::env(FLOW_DIR)/${level}_floorplan.tcl

# HALOS
# Rows are cut under every macro and its halo before the grid, so that no rail runs under a macro
set halo [expr {round($macro_halo * 1000)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# TIE CELLS
repair_tie_fanout -separation 10 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 10 [lindex $tie_low 0]/[lindex $tie_low 1]

# REPORT
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / 1e6}]
if {[llength $block_insts]} {
    # The top's share is the band above the clusters and channels
    set core_um2 [expr {$core_um2 - [$core dx] * [[[lindex $block_insts 0] getMaster] getHeight] / 1e6}]
}
set handle [open $out/floorplan.rpt w]
puts $handle [format "die_um         %.2f x %.2f" $die_width $die_height]
puts $handle [format "core_um        %.2f x %.2f" $core_width $core_height]
puts $handle [format "cell_area_um2  %.0f" $cell_area]
puts $handle [format "macro_area_um2 %.0f" $macro_area]
puts $handle [format "utilisation    %.3f" [expr {($cell_area + $macro_area) / $core_um2}]]
close $handle
puts [exec cat $out/floorplan.rpt]

write_db $out/floorplan.odb
