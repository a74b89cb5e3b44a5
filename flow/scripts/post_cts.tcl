# After the tree: port budgets follow the measured clock arrival, so the constraints are read again
# before timing repair.

# Leaf buffers of the free-running branches
# The tree builder gives the free-running branches 8x and 16x buffers at leaves of a few registers that lie
# close together. These switch in every cycle while the block is idle, so a leaf whose loads are all
# register clock pins within 120 um takes the 4x buffer, which still meets the clock slew aim and costs
# about half as much (power-04).
proc ::free_leaves {net} {
  set leaves {}
  set buffers 0
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      incr buffers
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lassign [::free_leaves [$output getNet]] below only_registers
          set leaves [concat $leaves $below]
          if {$only_registers} {
            lappend leaves [$iterm getInst]
          }
        }
      }
    } elseif {![$master isSequential]} {
      set registers 0
    }
  }
  return [list $leaves [expr {$registers && !$buffers}]]
}

set block [ord::get_db_block]
set resized 0
foreach port [$block getBTerms] {
  if {[$port getName] ni {core_clk lane_clk} || [$port getNet] eq "NULL"} {
    continue
  }
  foreach leaf [lindex [::free_leaves [$port getNet]] 0] {
    if {[[$leaf getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
      continue
    }
    set box [[[$leaf findITerm X] getNet] getTermBBox]
    if {[$box dx] + [$box dy] < 120 * [$block getDbUnitsPerMicron]} {
      replace_cell [get_cells [$leaf getName]] sg13g2_buf_4
      incr resized
    }
  }
}
utl::info FLW 917 "$resized leaf buffers of the free-running branches take the 4x buffer."

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
