# Points of the release 1.2 change

# Find a register by its RTL name, which synthesis extends with the kind of flop
# Cells that the flow adds beside a register take its name with a number, but no clock pin.
proc find_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {($plain eq $name || [string first "$name\$" $plain] == 0) && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "register $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [string match BUF* [$master getName]]
}

proc is_inverter {master} {
  return [string match INV* [$master getName]]
}

# Follow a net back through buffers and inverters to the first other driver
# Returns the driving pin and the number of inversions on the way.
proc trace_back {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set master [[$driver getInst] getMaster]
    if {[is_buffer $master] || [is_inverter $master]} {
      if {[is_inverter $master]} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    return [list $driver $inversions]
  }
}

# Tell whether a net is high outside reset, from the core reset synchronizer's last stage
# The stage's QN is high in reset, so the net must lie an odd number of inversions behind it.
proc is_out_of_reset {net reset_register} {
  lassign [trace_back $net] driver inversions
  return [expr {$driver ne "NULL" && [$driver getInst] eq $reset_register
    && [[$driver getMTerm] getName] eq "QN" && $inversions % 2 == 1}]
}

# Find the gates that enable a counter bit outside a clear and a reset
# The counters of release 1.1 gate every bit with (A1 | A2) & B, in OA21 or OA211 cells within three
# gates of the register, whose A pins carry the clear's two decode terms inverted and whose B pin
# carries the core reset.
proc find_enable_gates {register reset_register} {
  set seen {}
  set level [list [[output_driver_of [$register findITerm D]] getInst]]
  set found {}
  for {set depth 0} {$depth < 3 && [llength $level]} {incr depth} {
    set next {}
    foreach inst $level {
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [[$inst getMaster] getName]
      if {[string match {OA21x*} $master] || [string match {OA211x*} $master]} {
        set enable [[$inst findITerm B] getNet]
        if {$enable ne "NULL" && [is_out_of_reset $enable $reset_register]} {
          lappend found $inst
        }
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        lassign [trace_through_buffers [$iterm getNet]] driver
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] && [[$driver getInst] findITerm CLK] eq "NULL"} {
          lappend next [$driver getInst]
        }
      }
    }
    set level $next
  }
  return $found
}

# Follow a net back through buffers to its first other driver
proc trace_through_buffers {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      return [list $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc output_driver_of {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL"} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
  }
  return $driver
}

# Return a net's driver through buffers, and the inversions back to a register's QN
proc count_polarity {net source} {
  lassign [trace_back $net] driver inversions
  if {$driver eq "NULL" || [$driver getInst] ne $source || [[$driver getMTerm] getName] ne "QN"} {
    return unknown
  }
  return [expr {$inversions % 2 == 1 ? "count" : "count_inverted"}]
}

# Find the points of a counter whose bit 0 selects between a count and a hold term
# Its next state is AO32(increment enable, ~q, ~q; q, hold enable), in either term order, with the
# two enables from OA211 cells that differ only in the count's polarity on their C pins.
proc find_select_points {block counter register gates source} {
  set data_gate [[output_driver_of [$register findITerm D]] getInst]
  if {![string match {AO32x*} [[$data_gate getMaster] getName]]} {
    fail "$counter\[0\]: next state from [[$data_gate getMaster] getName], an AO32 expected"
  }
  set increment NULL
  set hold NULL
  foreach gate $gates {
    if {![string match {OA211x*} [[$gate getMaster] getName]]} {
      continue
    }
    switch [count_polarity [[$gate findITerm C] getNet] $source] {
      count {set increment $gate}
      count_inverted {set hold $gate}
    }
  }
  if {$increment eq "NULL" || $hold eq "NULL"} {
    fail "$counter\[0\]: no increment and hold enable pair found"
  }

  # Find the hold term's pins and the register's own Q in it
  set hold_pins {}
  set increment_pins {}
  foreach iterm [$data_gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [trace_through_buffers [$iterm getNet]] driver
    if {$driver ne "NULL" && [$driver getInst] eq $hold} {
      lappend hold_pins [[$iterm getMTerm] getName]
    } elseif {$driver ne "NULL" && [$driver getInst] eq $increment} {
      lappend increment_pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $hold_pins] == 0 || [llength $increment_pins] != 1} {
    fail "$counter\[0\]: the AO32's terms do not match its enables"
  }
  set hold_term [string index [lindex $hold_pins 0] 0]
  set q_net ""
  foreach iterm [$data_gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [string index $pin 0] eq $hold_term && $pin ni $hold_pins} {
      set q_net [[$iterm getNet] getName]
    }
  }
  if {$q_net eq ""} {
    fail "$counter\[0\]: no Q in the hold term"
  }
  return [list data_gate [$data_gate getName] \
    hold_enable [[[$data_gate findITerm [lindex $hold_pins 0]] getNet] getName] \
    count [[[$increment findITerm C] getNet] getName] q $q_net]
}

# Find every point of the change by query
# Returns a dict by counter: the form, clear terms, reset, enable gate, the registers and the nets
# that get loads, and the form's own nets.
proc find_change_points {} {
  set block [ord::get_db_block]
  set reset_register [find_register $block $::change::settings(reset_register)]
  set points {}
  dict for {counter entry} $::change::settings(counters) {
    set form [dict get $entry form]
    set sources [dict get $entry sources]
    set terms {}
    set reset_nets {}
    set bits {}
    set registers {}
    for {set bit 0} {$bit < [llength $sources]} {incr bit} {
      set register [find_register $block "u_registers.$counter\[$bit\]"]
      lappend registers [$register getName]
      set gates [find_enable_gates $register $reset_register]
      if {[llength $gates] == 0} {
        fail "$counter\[$bit\]: no enable gate with the core reset on its B pin"
      }
      if {$bit == 0} {
        set bit_gates $gates
        set enable_gate [lindex $gates 0]
      }
      foreach gate $gates {
        set pair [lsort [list [[[$gate findITerm A1] getNet] getName] [[[$gate findITerm A2] getNet] getName]]]
        dict set terms $pair 1
        dict set reset_nets [[[$gate findITerm B] getNet] getName] 1
      }
      set source [find_register $block [lindex $sources $bit]]
      set count_inverted [[[$source findITerm QN] getNet] getName]
      set count ""
      foreach iterm [[[$source findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_inverter [[$iterm getInst] getMaster]]} {
          set count [[[[$iterm getInst] findITerm Y] getNet] getName]
          break
        }
      }
      dict set bits $bit [list register [$register getName] data [[[$register findITerm D] getNet] getName] \
        count_register [$source getName] count_inverted $count_inverted count $count]
    }
    if {[dict size $terms] != 1} {
      fail "$counter: the bits' enable gates take [dict size $terms] different clear terms"
    }
    if {[dict size $reset_nets] != 1} {
      fail "$counter: the bits' enable gates take [dict size $reset_nets] different reset nets"
    }
    set clear_terms [lindex [dict keys $terms] 0]
    set reset_net [lindex [dict keys $reset_nets] 0]
    set point [list form $form clear_terms $clear_terms reset $reset_net enable_gate [$enable_gate getName] \
      enable [[[$enable_gate findITerm Y] getNet] getName] registers $registers bits $bits]

    # Add the form's nets and the nets that get loads
    set loads {}
    foreach net $clear_terms {
      dict set loads $net clear_term
    }
    dict set loads $reset_net reset
    switch $form {
      select {
        set source [find_register $block [lindex $sources 0]]
        set select [find_select_points $block $counter [$block findInst [lindex $registers 0]] $bit_gates $source]
        set point [dict merge $point $select]
        dict set loads [dict get $select count] count
        dict set loads [dict get $select q] q
      }
      or {
        dict set loads [dict get $point enable] enable
        dict for {bit record} $bits {
          dict set loads [dict get $record data] next_state
          set count [dict get $record count]
          dict set loads [expr {$count ne "" ? $count : [dict get $record count_inverted]}] count
        }
      }
      default {
        fail "$counter: unknown form $form"
      }
    }
    dict set point loads $loads
    dict set points $counter $point
    puts "change: $counter, form $form, clear terms $clear_terms, reset $reset_net, [dict size $bits] bits"
  }
  return $points
}
