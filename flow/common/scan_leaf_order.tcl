# Once the tree is built, each chain is stitched again in the same
# serpentine, but with the flops of one clock leaf kept together. A shift from
# Q to SI between two flops on one leaf then shares the whole tree, and needs
# no hold padding against the skew and derates of two branches.

# the SI pin that a net reaches, through buffers and inverter pairs that repair may have added
proc scan_next_si {net {passed_name ""}} {
  if {$passed_name ne ""} {
    upvar $passed_name passed
  }
  set items [list [list $net 0]]
  while {[llength $items]} {
    set items [lassign $items item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "scan flop [[$iterm getInst] getName] is reached through an odd number of inverters"
        }
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master kind]} {
        continue
      }
      lappend passed $inst
      lappend items [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    }
  }
  return ""
}

# the iterm that a chain's head or tail reaches through port buffers
proc scan_through_buffers {net} {
  while {1} {
    set si [scan_next_si $net]
    if {$si ne ""} {
      return [list $net $si]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return [list $net ""]
    }
    set net $next
  }
}

proc scan_order_by_leaf {block chains head_patterns} {
  foreach chain $chains {
    lassign $chain scan_in scan_out
    lassign [scan_through_buffers [port_net $block $scan_in]] first_net si
    if {$si eq ""} {
      error "chain $scan_in reaches no scan flop"
    }
    set flops {}
    set passed {}
    while {$si ne ""} {
      set inst [$si getInst]
      lappend flops $inst
      set si [scan_next_si [[$inst findITerm QN] getNet] passed]
    }
    # the tail is the scan output driver's input, wherever repair left buffers in front of it
    set driver [$block findInst "scan_out_driver_[regsub -all {\W} $scan_out {}]"]
    if {$driver eq "NULL"} {
      error "chain $scan_out has no scan output driver"
    }
    set tail [$driver findITerm A]
    set old_tail_driver [[[$tail getNet] getFirstOutput] getInst]

    # heads stay first, since a chain must not end on a synchronizer's first stage
    set head {}
    set groups {}
    foreach inst $flops {
      set held 0
      foreach pattern $head_patterns {
        if {[string match $pattern [$inst getName]]} {
          set held 1
        }
      }
      if {$held} {
        lappend head $inst
      } else {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    set order $head
    dict for {leaf members} $groups {
      lappend order {*}$members
    }
    if {[llength $order] != [llength $flops]} {
      error "chain $scan_in lost flops while ordering by leaf"
    }

    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    $tail disconnect
    set previous $first_net
    set crossings 0
    set previous_leaf ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr crossings
      }
      set previous_leaf $leaf
    }
    $tail connect $previous
    if {[string match BUF* [[$old_tail_driver getMaster] getName]]} {
      lappend passed $old_tail_driver
    }
    foreach name [lsort -unique [lmap inst $passed {$inst getName}]] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        remove_if_unread $inst
      }
    }
    puts "scan: chain from $scan_in ordered by clock leaf, [llength $order] flops over $crossings leaves"
  }
}
