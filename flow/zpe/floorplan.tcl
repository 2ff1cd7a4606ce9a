# LIBRARIES
# The common loader reads the constraints at once, which would drop the exceptions on the flops
# that the scan swap makes anew. They are read here after the swap.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Snap down to a multiple of the step, in microns.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# MACROS
set tiles [dict create]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "zpe_tile"} {
    if {![regexp {u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row column]} {
      error "tile instance [$inst getName] is not named u_tile_r<row>_c<column>"
    }
    dict set tiles $row,$column $inst
  } elseif {[$master getName] eq "fakeram_256x128"} {
    lappend srams $inst
  } else {
    error "unexpected macro [$inst getName] of [$master getName]"
  }
}
if {[dict size $tiles] != 16 || [llength $srams] != 4} {
  error "expected 16 tiles and 4 SRAMs, found [dict size $tiles] and [llength $srams]"
}
set srams [lmap name [lsort -dictionary [lmap inst $srams {$inst getName}]] {$block findInst $name}]

set tile_master [[dict get $tiles 0,0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# GEOMETRY
# Macro origins sit on a 0.192 um grid, a common multiple of the M4, M5, M6 and M7 track
# pitches, so that the tiles' and SRAMs' pins land on the top's tracks. Each channel and margin is
# the least width on that grid that gives the rows it must hold outside the tiles' halos, in
# which the tap stage cuts every row.
set grid 0.192
set row_height 0.27
set site 0.054
set halo 2.0
set sram_channel 20.0

# Full rows between Y0 and Y1.
proc rows_between {y0 y1} {
  return [expr {int(floor($y1 / $::row_height + 1e-6)) - int(ceil($y0 / $::row_height - 1e-6))}]
}

set column_pitch [expr {ceil(($tile_width + $::env(VERTICAL_CHANNEL)) / $grid - 1e-6) * $grid}]
set array_south $grid
while {[rows_between 0 [expr {$array_south - $halo}]] < $::env(SOUTH_ROWS)} {
  set array_south [expr {$array_south + $grid}]
}
set row_pitch [expr {ceil($tile_height / $grid - 1e-6) * $grid}]
while {[rows_between [expr {$array_south + $tile_height + $halo}] [expr {$array_south + $row_pitch - $halo}]] < $::env(CHANNEL_ROWS)} {
  set row_pitch [expr {$row_pitch + $grid}]
}
set array_north [expr {$array_south + $row_pitch + $tile_height}]
set die_height [expr {(ceil(($array_north + $halo) / $row_height - 1e-6) + $::env(NORTH_ROWS)) * $row_height}]
set margin_south $array_south
set margin_north [expr {$die_height - $array_north}]

# The strip's width follows from its utilization: routed cells and taps and the SRAMs over the strip's area. The
# synthesized cells are scaled by the growth that an earlier routed strip showed.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$::env(CONTROL_UTILIZATION) / 100.0}]
set sram_area [expr {4 * $sram_width * $sram_height}]
set layout_area [expr {$cell_area * $::env(CONTROL_GROWTH)}]
set strip_needed [expr {($layout_area + $sram_area) / $utilization / $die_height}]
set strip_least [expr {$::env(WEST_GAP) + 2 * $sram_width + $sram_channel + $::env(LAUNCH_WIDTH)}]
set strip_width [expr {ceil(max($strip_needed, $strip_least) / $grid) * $grid}]
# A given strip width wins over the derived one, so that the block keeps its outline.
if {[info exists ::env(STRIP_WIDTH)]} {
  set strip_width $::env(STRIP_WIDTH)
}
set array_east [expr {$strip_width + 7 * $column_pitch + $tile_width}]
set die_width [expr {(ceil(($array_east + $halo) / $site - 1e-6) + $::env(EAST_SITES)) * $site}]
set margin_east [expr {$die_width - $array_east}]

puts "FLOORPLAN cell area [format %.1f $cell_area] um2, [format %.1f $layout_area] um2 laid out, strip needs [format %.2f $strip_needed] um, at least [format %.2f $strip_least] um"
puts "FLOORPLAN strip [format %.3f $strip_width] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts "FLOORPLAN tile pitch [format %.3f $column_pitch] x [format %.3f $row_pitch] um, channels [format %.3f [expr {$column_pitch - $tile_width}]] x [format %.3f [expr {$row_pitch - $tile_height}]] um"
puts "FLOORPLAN margins [format %.3f $margin_south] south, [format %.3f $margin_north] north, [format %.3f $margin_east] east um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TILES
# Row 0 is the north row, column 0 the west column.
dict for {key inst} $tiles {
  lassign [split $key ,] row column
  set x [expr {$strip_width + $column * $column_pitch}]
  set y [expr {$array_south + (1 - $row) * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# CHANNELS
# The channels between the tiles carry only wires, so global placement keeps out of them. The
# blockages are soft, so that clock and repair buffers can still be placed there.
proc dbu {value} {
  return [ord::microns_to_dbu $value]
}
set array_north [expr {$array_south + $row_pitch + $tile_height}]
for {set column 0} {$column < 7} {incr column} {
  set west [expr {$strip_width + $column * $column_pitch + $tile_width}]
  set east [expr {$strip_width + ($column + 1) * $column_pitch}]
  [odb::dbBlockage_create $block [dbu $west] [dbu $array_south] [dbu $east] [dbu $array_north]] setSoft
}
set channel_south [expr {$array_south + $tile_height}]
set channel_north [expr {$array_south + $row_pitch}]
[odb::dbBlockage_create $block [dbu $strip_width] [dbu $channel_south] [dbu $array_east] [dbu $channel_north]] setSoft

# SRAMS
# Bin 0 in the west column, mirrored so that its pins face the channel, bin 1 in the east column.
# The west column stands off the edge so that the ports beside it keep their pin slots. The two
# SRAMs of a column stand apart, since the router could not keep the spacing to the corner of one
# from a wire into a pin near the edge of the other, and no cell is placed between them.
set sram_gap 1.92
set stack_south [snap [expr {($die_height - 2 * $sram_height - $sram_gap) / 2}] $grid]
set west_column [expr {ceil($::env(WEST_GAP) / $grid) * $grid}]
set east_column [expr {ceil(($west_column + $sram_width + $sram_channel) / $grid) * $grid}]
foreach inst $srams place [list {0 1 MY} {0 0 MY} {1 1 R0} {1 0 R0}] {
  lassign $place column level orientation
  set x [expr {$column ? $east_column : $west_column}]
  set y [expr {$stack_south + $level * ($sram_height + $sram_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
foreach x [list $west_column $east_column] {
  set y [expr {$stack_south + $sram_height}]
  odb::dbBlockage_create $block [dbu $x] [dbu $y] [dbu [expr {$x + $sram_width}]] [dbu [expr {$y + $sram_gap}]]
}
foreach inst [concat [dict values $tiles] $srams] {
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# ROW CHECK
# The tap stage cuts the rows around the macros, and drops a band of fewer than four rows between
# a macro's halo and the core's edge, so the rows that each band holds are counted.
proc band_rows {x0 x1 y0 y1} {
  set count 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] <= $x0 + 1e-3 && [microns [$box xMax]] >= $x1 - 1e-3 &&
        [microns [$box yMin]] >= $y0 - 1e-3 && [microns [$box yMax]] <= $y1 + 1e-3} {
      incr count
    }
  }
  return $count
}
set array_west [expr {$strip_width + $halo}]
set array_end [expr {$array_east - $halo}]
foreach {name needed x0 x1 y0 y1} [list \
  south $::env(SOUTH_ROWS) $array_west $array_end 0 $array_south \
  channel $::env(CHANNEL_ROWS) $array_west $array_end $channel_south $channel_north \
  north $::env(NORTH_ROWS) $array_west $array_end $array_north $die_height \
  east [rows_between $halo [expr {$die_height - $halo}]] [expr {$die_width - $::env(EAST_SITES) * $site}] $die_width $halo [expr {$die_height - $halo}]] {
  set found [band_rows $x0 $x1 $y0 $y1]
  puts "FLOORPLAN $name band: $found rows, $needed needed"
  if {$found < $needed} {
    error "floorplan: the $name band holds $found rows, fewer than $needed"
  }
}

# POWER GRID
# The grid comes before the ports, so that the pin placer keeps them off the straps.
source flow/zpe/grid.tcl

# PORTS
source flow/zpe/ports.tcl

# SCAN FLOPS
set swapped [scan_swap scan_en]
puts "scan: $swapped flops swapped for scan flops"

# LAUNCH REGIONS
# The flops that launch each row's chain stand at the strip's east side, level with the row's
# chain inputs. They are found from the pins of the row's west tile, through buffers and inverters,
# once the scan swap has made them anew.
proc chain_launch_flops {tile} {
  set flops {}
  foreach iterm [$tile getITerms] {
    if {![string match chain_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        lappend flops $driver
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lsort -unique $flops]
}

set launch_west [expr {$strip_width - $::env(LAUNCH_WIDTH)}]
foreach row {0 1} {
  set tile [dict get $tiles $row,0]
  set flops [chain_launch_flops $tile]
  if {![llength $flops]} {
    error "no flop launches the chain of row $row"
  }
  lassign [$tile getLocation] x y
  set region [odb::dbRegion_create $block launch_r$row]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $launch_west] $y [dbu $strip_width] [expr {$y + [$tile_master getHeight]}]
  set group [odb::dbGroup_create $region launch_r$row]
  foreach flop $flops {
    $group addInst $flop
  }
  puts "launch: row $row has [llength $flops] flops"
}

# SPARE CELLS
# The groups stand on a grid over the control strip, which holds the top's own cells, ahead of placement, which works
# around them. Points inside the SRAMs and their halos, the blockage between them and the launch regions get no
# group. The flops start on the compute clock's port net, and the placement stage gives each group the clock of the
# flops around it, on that clock's free-running port net.
source flow/common/spares.tcl
set record [open $::env(STAGE_DIR)/spares.txt w]
set strip_spares [spare_groups [list 0 0 $strip_width $die_height] {*}$::env(SPARE_GRID) \
  [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet] $record]
close $record
puts "spares: [llength $strip_spares] groups of spare cells in the strip, as listed in spares.txt"
if {![llength $strip_spares]} {
  error "floorplan: no group of spare cells found room"
}

# The constraints are read once the flops are swapped, which would drop exceptions on the old ones.
read_sdc $::env(SDC_FILE)

report_design_area
write_db $::env(STAGE_DIR)/floorplan.odb
