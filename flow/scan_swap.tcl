# Scan flop swap

set block [ord::get_db_block]

proc scan_find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "scan swap needs $name, which no library holds"
  }
  return $master
}

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped [dict create]
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # DFFASRHQN has no scan twin, and the RTL has no asynchronous reset
  if { [string match DFFASR* $master_name] } {
    error "flop [$inst getName] ($master_name) has an asynchronous set or reset"
  }
  if { ![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge negated drive flavour] } {
    continue
  }

  # Flops with a true output become SDF x4 with an inverter behind QN
  if { $negated == "N" } {
    set twin [scan_find_master SDF${edge}x${drive}_ASAP7_75t_$flavour]
  } else {
    set twin [scan_find_master SDF${edge}x4_ASAP7_75t_$flavour]
  }

  # Replace the flop under its own name, so that register names stay
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output_pin [expr { $negated == "N" ? "QN" : "Q" }]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  if { $negated == "N" } {
    if { $output != "NULL" } {
      [$scan findITerm QN] connect $output
    }
  } else {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [scan_find_master INVx2_ASAP7_75t_$flavour] ${name}_q_inverter]
    [$inverter findITerm A] connect $inverted_net
    if { $output != "NULL" } {
      [$inverter findITerm Y] connect $output
    }
    incr inverted
  }
  dict incr swapped [$twin getName]
}

set total 0
dict for {master count} $swapped {
  puts "Scan swap: $count x $master"
  incr total $count
}
puts "Scan swap: $total flops replaced, $inverted with an inverter on QN"
if { $total == 0 } {
  error "scan swap found no flop to replace"
}
