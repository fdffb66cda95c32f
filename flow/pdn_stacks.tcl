# M6 TO M8 STACKS
# M6 and M8 straps run the same way, so the grid joins them by one via as long as the strap,
# whose M7 plate breaks the M7 width limit and closes M7 to the chip's routes. Each such via
# is replaced by stacks of one column at a fixed pitch, the same for V6 and V7.
set stack_pitch 2.72
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {int(round($stack_pitch * $dbu))}]
set long_vias 0
set stacks 0
set stack_counts {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set long_boxes {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via == "NULL" || ![$via hasParams]} {
        continue
      }
      set params [$via getViaParams]
      if {[[$params getCutLayer] getName] ni {V6 V7} || [$params getNumCutCols] <= 1} {
        continue
      }
      lappend long_boxes $box
    }

    foreach box $long_boxes {
      set via [$box getBlockVia]
      set params [$via getViaParams]
      set columns [$params getNumCutCols]
      set cut_pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
      set name "[$via getName]_stack"
      set stack [$block findVia $name]
      if {$stack == "NULL"} {
        set stack [odb::dbVia_create $block $name]
        $params setNumCutCols 1
        $stack setViaParams $params
      }
      set x0 [lindex [$box getViaXY] 0]
      set y0 [lindex [$box getViaXY] 1]
      set type [$box getWireShapeType]
      set count [expr {($columns * $cut_pitch) / $pitch}]
      if {[dict exists $stack_counts "$x0 $y0"] && [dict get $stack_counts "$x0 $y0"] != $count} {
        error "aoa grid: the vias at $x0 $y0 would get stacks at different places"
      }
      dict set stack_counts "$x0 $y0" $count
      for {set index 0} {$index < $count} {incr index} {
        set x [expr {$x0 + int(round(($index - ($count - 1) / 2.0) * $pitch))}]
        odb::dbSBox_create $swire $stack $x $y0 $type
        incr stacks
      }
      odb::dbSBox_destroy $box
      incr long_vias
    }
  }
}
puts "aoa grid: $long_vias long M6 to M8 vias cut into $stacks stacks at $stack_pitch um"
if {$long_vias == 0} {
  error "aoa grid: no long M6 to M8 via found; the grid has changed"
}
source $::env(AOA_ROOT)/flow/write_floorplan.tcl
