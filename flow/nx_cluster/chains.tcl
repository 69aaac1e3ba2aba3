# The next chain element on a net, also behind the buffers that repair added.
proc next_link {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return [list port [$bterm getName]] }
  }
  set buffers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* $master]} { return [list flop $inst] }
    if {[string match scan*_in* $pin] && [[$inst getMaster] isBlock]} { return [list tile $term] }
    if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} { lappend buffers $inst }
  }
  if {$depth < 16} {
    foreach buffer $buffers {
      set found [next_link [[$buffer findITerm Y] getNet] [expr {$depth + 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

# top flops and tile segments between a scan input and its scan output
proc trace_chain {input output} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $input] getNet]
  set flops 0
  set tiles 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_link $net] kind object
    switch $kind {
      port {
        if {$object ne $output} {
          utl::error FLW 931 "chain from $input ends at $object, not $output"
        }
        return [list $flops $tiles]
      }
      flop {
        incr flops
        set net [[$object findITerm QN] getNet]
      }
      tile {
        incr tiles
        set pin [string map {_in _out} [[$object getMTerm] getName]]
        set net [[[$object getInst] findITerm $pin] getNet]
      }
      default {
        set loads [lmap term [$net getITerms] { expr {"[[$term getInst] getName]/[[$term getMTerm] getName]"} }]
        utl::error FLW 932 "chain from $input is broken after $flops flops and $tiles tiles, at [$net getName] ($loads)"
      }
    }
  }
  utl::error FLW 933 "chain from $input does not end"
}

set counts {}
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] flops tiles
  if {$tiles != 4} {
    utl::error FLW 934 "chain $chain passes $tiles tiles"
  }
  lappend counts $flops
}
lassign [trace_chain scan_ring_in scan_ring_out] ring_flops ring_tiles
if {$ring_tiles != 8} {
  utl::error FLW 934 "the ring_clk chain passes $ring_tiles tiles"
}

# Tile segments are alike, so the top flops alone must agree within one.
set least [tcl::mathfunc::min {*}$counts]
set most [tcl::mathfunc::max {*}$counts]
if {$most - $least > 1} {
  utl::error FLW 935 "clk chains hold $least to $most top flops"
}
utl::info FLW 936 "chains: 16 clk chains with $least to $most top flops and 4 tile segments each, ring_clk chain with $ring_flops top flops and 8 tile segments"
