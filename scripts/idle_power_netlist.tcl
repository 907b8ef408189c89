read_db $::env(POWER_DB)
set block [ord::get_db_block]

# fill and decap cells carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match CORE_SPACER* [$master getType]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist leaves out: $physical"

# A net may share its name with the instance that drives it, which Verilator refuses. The net is renamed in
# this session only. Activity is taken at instance pins, so the new name is never looked up.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    set name [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      error "port net $name shares its name with an instance"
    }
    if {![$net rename ${name}_net]} {
      error "net $name cannot be renamed"
    }
    puts "net $name renamed ${name}_net"
  }
}

write_verilog -remove_cells $physical $::env(POWER_NETLIST)
