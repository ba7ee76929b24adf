# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "net scan_en not found"
}

# Replace each DFFHQN with the SDFH of the same drive and Vt
# The two masters have different pins, so each flop is rebuilt under its own
# name with its D, CLK and QN nets, and SE on scan_en. SI stays open until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops replaced by SDFH"

# Put every clock gate's test enable on scan_en
# Synthesis ties the test enable of the gates that it infers to a constant,
# which would stop the clock of their registers while the chains shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "Scan swap: $gates clock gates moved to scan_en"

# Restore constraints on the rebuilt flops
# Destroying an instance drops every exception that names its pins, so the
# synthesis SDC is read again before the flow writes its own copy.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# Connect new supply pins
global_connect
