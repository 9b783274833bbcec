# ------------------------------------------------------------------
# power_breakdown.tcl    Instance power of one level and corner
# ------------------------------------------------------------------

set work   $::env(POWER_WORK)
set step   $::env(POWER_STEP)
set corner $::env(POWER_CORNER)

# Backslashes of escaped names are dropped, as in the sign-off tables
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
set instances [sta::network_leaf_instances]

# ------------------------------------------------------------------
# Step kinds: each instance's group, with the constraints' clocks
# ------------------------------------------------------------------

if {$step eq "kinds"} {
  set ::clock_tree_built 1
  set ::WFC_MODE $::env(POWER_MODE)
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]

  # Cells of the first library read are standard cells, all others macros
  set first [lindex $::env(POWER_LIBS) 0]
  foreach lib [get_libs *] {
    if {[get_property $lib filename] eq $first} {
      set cell_library [get_name $lib]
    }
  }
  foreach reg [all_registers -cells] {
    set register([get_full_name $reg]) 1
  }

  # As the power engine groups them: a cell whose every output carries
  # a clock is clock network, whatever its type.
  proc kind {inst} {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      return physical
    }
    if {[get_name [$cell liberty_library]] ne $::cell_library} {
      return macro
    }
    set outputs 0
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin direction] ne "output"} continue
      incr outputs
      if {[llength [get_property $pin clocks]] == 0} {
        if {[info exists ::register([get_full_name $inst])]} {
          return register
        }
        return combinational
      }
    }
    return [expr {$outputs ? "clock" : "combinational"}]
  }

  set table [open $work/kinds.tsv w]
  puts $table "instance\tcell\tkind"
  foreach inst $instances {
    puts $table [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] [kind $inst]] \t]
  }
  close $table

  set table [open $work/clock_pins.txt w]
  foreach pin [all_registers -clock_pins] {
    puts $table [plain [get_full_name $pin]]
  }
  close $table

  # Connectivity for the attribution of the flat cells
  set table [open $work/nets.tsv w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach term [$net getITerms] {
      set pin "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
      if {[$term isOutputSignal]} {
        lappend drivers $pin
      } elseif {[$term isInputSignal]} {
        lappend loads $pin
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        lappend drivers "port/[$term getName]"
      } else {
        lappend loads "port/[$term getName]"
      }
    }
    puts $table [join [list [plain [$net getName]] [join $drivers " "] [join $loads " "]] \t]
  }
  close $table

  puts "POWER DONE kinds"
  exit
}

# ------------------------------------------------------------------
# Step power: parasitics, ports and the workload's activity
# ------------------------------------------------------------------

# The divider of the extraction is taken from its header, since names
# of the flat netlist hold dots and the header decides how they split.
if {$::env(POWER_SPEF) ne ""} {
  set spef $::env(POWER_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} elseif {$::env(POWER_ESTIMATE) ne ""} {
  # Before routing, wires are estimated from the placement on the
  # middle routing layer.
  set_wire_rc -layer $::env(POWER_ESTIMATE)
  estimate_parasitics -placement
}

# No clock is defined, so that the clock network too takes the toggles
# of the simulation, gated branches included, as sign-off computes it.
# A defined clock would put its ideal rate on every pin of its tree.
set_driving_cell -lib_cell $::env(POWER_DRIVER) [all_inputs]
set_load $::env(POWER_LOAD_PF) [all_outputs]

# The workload's activity file fills a table in namespace so
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# A pin without the workload's activity would take a default, so every
# such pin is listed and the caller fails on it.
set table [open $work/unannotated_$corner.txt w]
foreach inst $instances {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      puts $table [plain [get_full_name $pin]]
    }
  }
}
close $table

# ------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------

set scene [sta::cmd_scene]
set table [open $work/instances_$corner.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w"
foreach inst $instances {
  puts $table [join [list [plain [get_full_name $inst]] {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $table

if {!$::env(POWER_DETAIL)} {
  puts "POWER DONE $corner"
  exit
}

# ------------------------------------------------------------------
# Activity of register clock and output pins, gates and macros
# ------------------------------------------------------------------

set kind_table [open $work/kinds.tsv]
gets $kind_table
while {[gets $kind_table line] >= 0} {
  lassign [split $line \t] name cell kind
  set kinds($name) $kind
}
close $kind_table
set clock_table [open $work/clock_pins.txt]
foreach name [split [read -nonewline $clock_table] \n] {
  set clock_pin($name) 1
}
close $clock_table

set table [open $work/pins_$corner.tsv w]
puts $table "pin\tdensity_per_s\tduty"
foreach inst $instances {
  set name [plain [get_full_name $inst]]
  if {$kinds($name) ni {register macro clock}} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set pin_name [plain [get_full_name $pin]]
    if {$kinds($name) eq "register" && ![info exists clock_pin($pin_name)]
        && [get_property $pin direction] ne "output"} continue
    set activity [get_property $pin activity]
    puts $table [join [list $pin_name [lindex $activity 0] [lindex $activity 1]] \t]
  }
}
close $table

# ------------------------------------------------------------------
# Clock pins' share of register power
# ------------------------------------------------------------------

# Every other pin of every register is held still, duties kept, so that
# the internal power left is what the clock pin draws alone. Each pin
# carries its own annotated activity, so no other instance changes. All
# duties are read before the first change, since any read after a
# change propagates the activities of the whole design again.
set registers {}
set held {}
foreach inst $instances {
  if {$kinds([plain [get_full_name $inst]]) ne "register"} continue
  lappend registers $inst
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [info exists clock_pin([plain [get_full_name $pin]])]} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}

set table [open $work/clock_pins_$corner.tsv w]
puts $table "instance\tclock_internal_w"
foreach inst $registers {
  puts $table "[plain [get_full_name $inst]]\t[lindex [sta::instance_power $inst $scene] 0]"
}
close $table

puts "POWER DONE $corner"
