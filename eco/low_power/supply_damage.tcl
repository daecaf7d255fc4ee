# Copy of a 1.3 DEF with one cell's supply pin left off its net

set platform $::env(ASAP7_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DAMAGE_DEF)
set block [ord::get_db_block]

lassign [split $::env(DAMAGE_PIN) /] name pin_name
set inst [$block findInst $name]
if { $inst == "NULL" } {
  error "$name is not in $::env(DAMAGE_DEF)"
}
set pin [$inst findITerm $pin_name]
if { $pin == "NULL" || [$pin getNet] == "NULL" } {
  error "$::env(DAMAGE_PIN) is not on a net in $::env(DAMAGE_DEF)"
}
set net [$pin getNet]

# The DEF joins supplies with ( * VSS ), which would take the pin back on
# reading, so the net is written with each of its pins named instead
$net clearWildConnected
$pin disconnect
puts "supply_damage: $::env(DAMAGE_PIN) taken off [$net getName], [llength [$net getITerms]] pins left on it"
write_def $::env(DAMAGE_OUT)
