# Floorplan of the partition: that of every level, and a delay cell behind each lane data pin

source [file join [file dirname [info script]] floorplan.tcl]

# The lane words are held 0.6 ns after lane_clk at the pin, which must cover the whole lane tree. A delay
# cell on each bit gives most of that, and hold repair the rest; dont_touch keeps the repairs from
# taking it out again.
set block [ord::get_db_block]
foreach port [get_ports lane_data*] {
  set name [get_name $port]
  regexp {\[(\d+)\]} $name -> bit
  set net [[$block findBTerm $name] getNet]
  set delay [insert_buffer -net [$net getName] -buffer_cell sg13g2_dlygate4sd3_1 \
    -buffer_name lane_hold_$bit -net_name lane_held_$bit]
  set_dont_touch $delay
}
utl::info FLW 915 "Delay cells behind [llength [get_ports lane_data*]] lane data pins."
