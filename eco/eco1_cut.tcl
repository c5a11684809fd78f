# Logic of a synthesized top between its registers

# Read the netlist
read_db $::env(CUT_NETLIST)
set block [ord::get_db_block]

# Turn every register, clock gate and bank into ports
# Each output pin becomes an input port and each input pin an output port, named after the
# instance and pin, so that both netlists compare as pure logic. A buffer joins each port to its
# net, because the netlist writer leaves a port on a net of another name unconnected.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ports [dict create]
set cut 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(DFF|SDF|ICG)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name cut_[regsub -all {[^A-Za-z0-9]} "[$inst getName]/[[$iterm getMTerm] getName]" _]
    if {[dict exists $ports $name]} {
      error "two pins give the port name $name"
    }
    dict set ports $name 1
    set output [$iterm isOutputSignal]
    $iterm disconnect
    set port_net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $port_net $name]
    set join [odb::dbInst_create $block $buffer ${name}_buffer]
    if {$output} {
      $bterm setIoType INPUT
      [$join findITerm A] connect $port_net
      [$join findITerm Y] connect $net
    } else {
      $bterm setIoType OUTPUT
      [$join findITerm A] connect $net
      [$join findITerm Y] connect $port_net
    }
  }
  odb::dbInst_destroy $inst
  incr cut
}
puts "cut: $cut registers, clock gates and banks, [dict size $ports] pins"
write_verilog $::env(CUT_VERILOG)
