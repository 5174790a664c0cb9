# scan twins and clock domains of the flip-flops

# the scan twin of a flip-flop master, or "" if it has none
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $name -> kind drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach candidate [list s${kind}_$drive s${kind}_1] {
    set twin [$db findMaster sky130_fd_sc_hd__$candidate]
    if {$twin != "NULL"} {
      return $twin
    }
  }
  return ""
}

proc is_flop {master} {
  regexp {^sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$} [$master getName]
}

proc is_scan_flop {master} {
  regexp {^sky130_fd_sc_hd__se?df[a-z]+_[0-9]+$} [$master getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# buffer, inverter or "" for a cell master name
proc buffer_kind {cell} {
  if {[regexp {__(clkinv|inv|clkinvlp|bufinv)_[0-9]+$} $cell]} {
    return inverter
  }
  if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $cell]} {
    return buffer
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# mux output or port that it hangs on: core, ring, fec, leg (the raw clk_w and
# clk_n), scan, or unknown.
proc clock_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin == "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  if {$clock_pin == "NULL"} {
    return unknown
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      switch -- [$bterm getName] {
        clk_fec  { return fec }
        clk_w    { return leg }
        clk_n    { return leg }
        clk_ring { return ring_raw }
        scan_clk { return scan }
      }
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      return unknown
    }
    set source [$driver getInst]
    set source_name [$source getName]
    if {[string match *u_test_nand_o* $source_name]} {
      return core
    }
    if {[string match *u_ring_nand_o* $source_name]} {
      return ring
    }
    set cell [[$source getMaster] getName]
    if {[regexp {__(s?dlclkp)_} $cell]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[buffer_kind $cell] != ""} {
      set net [[$source findITerm A] getNet]
    } else {
      return unknown
    }
  }
  return unknown
}

# flip-flops of the core and ring domains, which get scan twins
proc scan_candidates {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
      continue
    }
    set domain [clock_domain $inst]
    switch -- $domain {
      core - ring { lappend flops $inst }
      fec - leg   { }
      default     { fail "[$inst getName]: clock domain $domain, not traced to a known root" }
    }
  }
  return $flops
}

# a stage of a synchronizer, which must not end a chain
proc is_synchronizer {inst} {
  regexp {u_sync|reset_sync} [$inst getName]
}
