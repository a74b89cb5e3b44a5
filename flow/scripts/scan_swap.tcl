# Scan flops for plain ones, connected as before, with the scan enable on SCE and SCD left for stitching.
# This runs ahead of the power grid: scan_replace crashes on IHP once the grid is built.

set block [ord::get_db_block]
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $plain]] $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

set plain_left [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_df*]
if {[llength $plain_left]} {
  utl::error FLW 901 "[llength $plain_left] flip-flops have no scan twin: [lsort -unique $plain_left]"
}
utl::info FLW 902 "Swapped $swapped flip-flops for scan flip-flops."
