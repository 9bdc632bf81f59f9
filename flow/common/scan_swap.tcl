set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $::env(RLS_SCAN_ENABLE)]
set enable_net [$enable_port getNet]

# each plain flop gives way to the scan flop of its size and threshold
set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_${vt}"]

  # the new cell takes the old one's name and nets
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  $flop rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $flop
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
  error "scan swap: $left flops have no scan twin"
}
