set build_dir $::env(BUILD_DIR)

# LIBRARIES
source flow/common/libraries.tcl

# DESIGN
read_db $build_dir/floorplan.odb
read_sdc constraints/rae_slice.sdc
source $platform/setRC.tcl

# SETTINGS
# The slice routes M1 to M6; signals start on M2 because M1 holds the cell pins
# and rails. SLVT cells are kept from repair and placed only by the swap below.
set_routing_layers -signal M2-M6 -clock M2-M6
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_SL}

# PORT BAND
# The registers of the south-edge ports, and the gates between them and their
# pins, are held in a band along that edge below the lowest macro's halo.
# Timing alone placed the memory port's register slices about 100 um inside,
# which the slice's own budget allows but which leaves the top's wire short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_inputs [get_ports -filter "direction == input" {in_* gather_* cfg_* mem_*}]
set port_outputs [get_ports -filter "direction == output" {in_* done_* gather_* stat_* mem_*}]
set port_cells {}
foreach cell [concat [get_fanout -from $port_inputs -only_cells -flat] [get_fanin -to $port_outputs -only_cells -flat]] {
    set name [get_full_name $cell]
    if {$name ne "" && ![[[$block findInst $name] getMaster] isBlock]} {
        dict set port_cells $name 1
    }
}

set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] - 2 * $dbu)}]
    }
}
set band_height 12.0
set band_top [expr {min($band_top, [$core yMin] + round($band_height * $dbu))}]
set band [odb::dbRegion_create $block port_band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band [$core xMin] [$core yMin] [$core xMax] $band_top
set band_group [odb::dbGroup_create $band port_cells]
foreach name [dict keys $port_cells] {
    $band_group addInst [$block findInst $name]
}
puts [format "port band: %d cells below y = %.2f um" [dict size $port_cells] [expr {double($band_top) / $dbu}]]

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65

# SCAN CHAINS
source flow/common/scan_stitch.tcl
set chains [llength [get_ports {scan_in[*]}]]
scan_stitch [list [list core_clk 0 $chains]]

# PORT BUFFERS
# Each output drives the top's long wire from a BUFx12f at its pin, and each
# input meets a buffer there. Repair would size or remove them for slack, so
# they are held as placed here. Those of south-edge pins join the port band.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx12f_ASAP7_75t_L
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
            if {[[$bterm getBBox] yMax] < $band_top} {
                $band_group addInst $inst
            }
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] held"

# REPAIR
# scan_en is held by case analysis in this mode, so its net is named for
# buffering, since it reaches every flop.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -skip_vt_swap

# Repair puts the cells that it adds into the group of the net's driver, even
# where it places them far from the band, near their loads. Those leave the
# group here, or legalization would drag them back across the slice.
foreach inst [$band_group getInsts] {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $band_top} {
        $band_group removeInst $inst
    }
}
detailed_placement
check_placement

# SLVT
# The page table's match and allocate loop and the lanes' read-modify-write
# forward path get SLVT first, then any other failing path, while the share
# stays under 20%.
source flow/common/vt.tcl
estimate_parasitics -placement
vt_swap_loops {{^u_table\.} {^g_lane\[\d+\]\.u_lane\.result_value}} 20.0
vt_swap_loops {.} 20.0
vt_share

# REPORTS
estimate_parasitics -placement
report_wns > $build_dir/placed_wns.rpt
report_tns >> $build_dir/placed_wns.rpt
report_worst_slack -min >> $build_dir/placed_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/placed_paths.rpt
report_design_area
report_wns
report_tns

# SAVE
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
