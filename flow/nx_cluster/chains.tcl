# The next chain element on a net, also behind the buffers and inverters that
# repair added or moved a scan input behind. The search goes breadth first
# through repeaters and takes the first scan input it meets; an output port
# ends the chain only if it is the chain's own.
proc next_link {net output} {
  set queue [list $net]
  set seen {}
  set port {}
  while {[llength $queue] && [llength $seen] < 4096} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] eq $output} { set port [list port $output] }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} { return [list flop $inst] }
      if {[string match scan*_in* $pin] && [[$inst getMaster] isBlock]} { return [list tile $term] }
      if {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
  }
  if {[llength $port]} { return $port }
  # a foreign port met on the way names the fault
  return {}
}

# top flops and tile segments between a scan input and its scan output, with the tile pins in
# order and the last top flop
proc trace_chain {input output} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $input] getNet]
  set flops 0
  set tiles {}
  set last ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_link $net $output] kind object
    switch $kind {
      port {
        if {$object ne $output} {
          utl::error FLW 931 "chain from $input ends at $object, not $output"
        }
        return [list $flops $tiles $last]
      }
      flop {
        incr flops
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      tile {
        set pin [[$object getMTerm] getName]
        lappend tiles "[[$object getInst] getName]/$pin"
        set net [[[$object getInst] findITerm [string map {_in _out} $pin]] getNet]
      }
      default {
        set loads [lmap term [$net getITerms] { expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"} }]
        utl::error FLW 932 "chain from $input is broken after $flops flops and [llength $tiles] tiles, at [$net getName] ($loads)"
      }
    }
  }
  utl::error FLW 933 "chain from $input does not end"
}

set rows {}
set counts {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] flops tiles last
  if {[llength $tiles] != 4} {
    utl::error FLW 934 "chain $chain passes [llength $tiles] tiles"
  }
  lappend counts $flops
  lappend rows [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk $flops $tiles $last]
}
lassign [trace_chain scan_ring_in scan_ring_out] ring_flops ring_tiles ring_last
if {[llength $ring_tiles] != 8} {
  utl::error FLW 934 "the ring_clk chain passes [llength $ring_tiles] tiles"
}
lappend rows [list scan_ring_in scan_ring_out ring_clk $ring_flops $ring_tiles $ring_last]

# Tile segments are alike, so the top flops alone must agree within one.
set least [tcl::mathfunc::min {*}$counts]
set most [tcl::mathfunc::max {*}$counts]
if {$most - $least > 1} {
  utl::error FLW 935 "clk chains hold $least to $most top flops"
}
utl::info FLW 936 "chains: 16 clk chains with $least to $most top flops and 4 tile segments each, ring_clk chain with $ring_flops top flops and 8 tile segments"

set channel [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $channel "input\toutput\tclock\ttop_flops\ttiles\tlast"
foreach row $rows {
  lassign $row input output clock flops tiles last
  puts $channel [join [list $input $output $clock $flops [join $tiles " "] $last] \t]
}
close $channel
