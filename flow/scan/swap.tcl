# Scan flop swap

source [file join [file dirname [file dirname [file normalize [info script]]]] common scan.tcl]

set block [ord::get_db_block]

# Find or make the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  puts "ERROR: no scan_en port"
  exit 1
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

# Replace each plain flop by its twin under the same name
set swapped 0
set inverted 0
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq ""} {
    dict incr left_out [$master getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set flip [needs_inverter $master]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    switch -- $pin {
      Q {
        [$scan_inst findITerm QN] connect $net
      }
      D {
        # Put an inverter ahead of D where the flop had a true output, because SDFH only has QN.
        if {$flip} {
          set d_net [odb::dbNet_create $block "${name}_d_n"]
          set d_inv [odb::dbInst_create $block $inverter "${name}_d_inv"]
          [$d_inv findITerm A] connect $net
          [$d_inv findITerm Y] connect $d_net
          [$scan_inst findITerm D] connect $d_net
          incr inverted
        } else {
          [$scan_inst findITerm D] connect $net
        }
      }
      default {
        [$scan_inst findITerm $pin] connect $net
      }
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan swap: $swapped flops replaced, $inverted behind an inverter"
dict for {master count} $left_out {
  puts "  not swapped: $count $master"
}
if {$swapped == 0} {
  puts "ERROR: no flop was swapped for a scan flop"
  exit 1
}
