# Each plain flop becomes the scan flop of the same drive. The kit's scan flops
# have only QN, like the plain ones that synthesis maps to, so D, CLK and QN
# keep their nets and the function is unchanged while scan_en is low. SI stays
# open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
source $flow/common/netlist_edits.tcl
set enable_net [[$block findBTerm $scan_enable] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master_name -> cell flavor]} {
    continue
  }
  if {![dict exists $scan_flop_map $cell]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $cell]$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}.plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Clock gates inferred by synthesis come with their test enable tied low. It
# goes to scan_en, so that the registers behind them are clocked in shift.
set gates 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || [$test_enable getNet] eq $enable_net} {
    continue
  }
  set old_net [$test_enable getNet]
  $test_enable disconnect
  $test_enable connect $enable_net
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unread [$iterm getInst]
      }
    }
  }
  incr gates
}

# whatever register is left outside the chains has to be named as an exception
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    set excepted 0
    foreach pattern $scan_exceptions {
      if {[string match $pattern [$inst getName]]} {
        set excepted 1
      }
    }
    if {!$excepted} {
      lappend plain "[$inst getName] ($master_name)"
    }
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers have no scan equivalent, such as [lrange $plain 0 3]"
}
puts "scan: $swapped flops swapped to scan flops, test enable of $gates clock gates on $scan_enable"
