# Copy of a 1.3 DEF with one SRAM clocked from a leaf buffer of its own, as in 1.0

set platform $::env(ASAP7_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DAMAGE_DEF)
set block [ord::get_db_block]

set sram ""
foreach inst [$block getInsts] {
  if { [string map {\\ {}} [$inst getName]] eq $::env(DAMAGE_SRAM) } {
    set sram $inst
  }
}
if { $sram eq "" } {
  error "$::env(DAMAGE_SRAM) is not in $::env(DAMAGE_DEF)"
}
set pin [$sram findITerm clk]
set gate [[[$pin getNet] getFirstOutput] getInst]
set parent [[$gate findITerm CLK] getNet]

# The new leaf takes the cell of a buffer that the parent net already drives
set master ""
foreach iterm [$parent getITerms] {
  if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
    set master [[$iterm getInst] getMaster]
    break
  }
}
if { $master eq "" } {
  error "[$parent getName] drives no buffer"
}

set buffer [odb::dbInst_create $block $master "[$sram getName]_clock_buffer"]
[$buffer findITerm A] connect $parent
set net [odb::dbNet_create $block "[$sram getName]_clock"]
$net setSigType CLOCK
[$buffer findITerm Y] connect $net
$pin disconnect
$pin connect $net
$buffer setLocation {*}[$gate getLocation]
$buffer setPlacementStatus PLACED
puts "clock_damage: $::env(DAMAGE_SRAM) clocked by a [$master getName] on [$parent getName], its gate [$gate getName] left without a load"
write_def $::env(DAMAGE_OUT)
