# views and layout
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views $::env(VIEW_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] {
  read_lef $lef
}
read_liberty $cell_libs/sky130_fd_sc_hd__$::env(CORNER).lib
foreach lib [lsort [glob $views/*_TT_1p8V_25C.lib]] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set ::env(SIGNOFF_ROLE) $::env(ROLE)
read_sdc $::env(MODE_SDC)

# The timer takes extracted parasitics only from a SPEF, so they go through one.
if {$::env(RC_RULES) ne ""} {
  define_process_corner -ext_model_index 0 extracted
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
} elseif {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The tree is measured as built, so the OCV derates of the SDC are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Pin properties crash the timer when the graph has not been built, which a
# read or extracted SPEF leaves undone, so one full update is run first.
report_worst_slack -max

foreach clock [all_clocks] {
  puts "tree: clock [get_name $clock] period [get_property $clock period]"
}

# Walks the clock net from a root through buffers, inverters and clock gates.
# Every other cell pin that the clock reaches is a sink if it is a register
# or SRAM clock pin, and is listed as foreign otherwise.
proc tree_sinks {tree root_net} {
  set nets [list $root_net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)[a-z0-9]*_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
        set out [$inst findITerm GCLK]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } elseif {[regexp {__s?df} $master] && $pin eq "CLK"} {
        report_sink $tree register $name
      } elseif {[regexp {sky130_sram_} $master] && $pin eq "clk0"} {
        report_sink $tree sram $name
      } else {
        puts "tree: foreign $tree $name $master"
      }
    }
  }
}

proc report_sink {tree kind name} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    puts "tree: error: no timing pin for $name"
    exit 1
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  puts "tree: sink $tree $kind $name $rise $fall"
}

set block [ord::get_db_block]
set core_root [[$block findInst u_clock_mux.u_test_nand_o.gen_cell.u_cell] findITerm Y]
if {$core_root eq "NULL"} {
  puts "tree: error: no core clock mux output"
  exit 1
}
tree_sinks core [$core_root getNet]
tree_sinks fec [[$block findBTerm clk_fec] getNet]
puts "tree: done $::env(MODE) $::env(CORNER)"
