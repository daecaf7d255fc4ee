# Way disable: netlist patch on the routed 1.1 database
#
# We add the WAY_DISABLE flops, their write decode, read-back and the new ID
# bits by the register block, and put mask gates in front of the victim
# choice. Flat synthesis keeps only register names, so every point is found
# from registers and the tag SRAMs' pins by tracing the netlist. The patch is
# proved equal to the resynthesized patched RTL afterwards, which is what
# makes the tracing rules below safe to use.

set block [ord::get_db_block]
set db [ord::get_db]
set patch_insts {}
set patch_nets {}
set patch_removed {}
set patch_edits {}

# Registers and memories by name
# The layout escapes brackets, and synthesis appends the cell it started
# from ($_SDFFE_PP0P_ and the like) to a register's name.
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] } {
    dict set registers [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    error "netlist_patch: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "netlist_patch: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_source { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] || [$master isBlock] }]
}

# Loads through buffers and inverters
# Each leaf is an input pin of a logic cell or a register, with the number of
# inversions (mod 2) between the net and the pin.
proc leaf_loads { net { polarity 0 } } {
  set leaves {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_repeater $inst] && ![is_source $inst] } {
      set out [[output_iterm $inst] getNet]
      if { $out ne "NULL" } {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend leaves {*}[leaf_loads $out [expr { $polarity ^ $flip }]]
      }
    } else {
      lappend leaves [list $iterm $polarity]
    }
  }
  return $leaves
}

# Support of a net: the registers, memory pins and ports it is computed from.
# Past 64 sources the answer is "wide", which no victim term is.
set support_memo [dict create]

proc source_key { iterm } {
  set inst [$iterm getInst]
  set name [regsub {\$.*$} [string map {\\ ""} [$inst getName]] ""]
  if { [[$inst getMaster] isBlock] } {
    return "$name/[[$iterm getMTerm] getName]"
  }
  return $name
}

proc support { net } {
  if { [dict exists $::support_memo $net] } {
    return [dict get $::support_memo $net]
  }
  set result {}
  foreach bterm [$net getBTerms] {
    lappend result "port/[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_source $inst] } {
      lappend result [source_key $iterm]
      continue
    }
    foreach input [$inst getITerms] {
      if { ![$input isInputSignal] || [$input getNet] eq "NULL" } {
        continue
      }
      set part [support [$input getNet]]
      if { $part eq "wide" } {
        set result wide
        break
      }
      set result [lsort -unique [concat $result $part]]
      if { [llength $result] > 64 } {
        set result wide
        break
      }
    }
  }
  dict set ::support_memo $net $result
  return $result
}

proc gate_support { iterm } {
  set out [output_iterm [$iterm getInst]]
  if { $out eq "" || [$out getNet] eq "NULL" } {
    return wide
  }
  return [support [$out getNet]]
}

# Edits, each written to the record with its reason
proc note { kind object reason } {
  lappend ::patch_edits [list $kind $object $reason]
}

proc touch { net } {
  if { $net ni $::patch_nets } {
    lappend ::patch_nets $net
  }
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc new_cell { master_name name pins reason } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "netlist_patch: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach { pin net } $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "netlist_patch: $master_name has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lappend ::patch_insts $inst
  note cell "$name $master_name" $reason
  return $inst
}

# A gate and its output net
# The net takes the name and the cell the name with _i, because a netlist
# reader can't have a cell and a net of one name.
proc gate { master_name name inputs reason { output Y } } {
  set net [new_net $name]
  new_cell $master_name ${name}_i [concat $inputs [list $output $net]] $reason
  return $net
}

proc move_pin { iterm net reason } {
  set old [$iterm getNet]
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $net
  touch $old
  touch $net
  note pin $where "[$old getName] -> [$net getName]: $reason"
}

# Cells
# Register logic in RVT like its neighbours; the victim masks in LVT, as they
# sit on P2 paths from the tag SRAMs.
set flop_master SDFHx1_ASAP7_75t_R
set new_flop_master SDFHx2_ASAP7_75t_R
set reg_flavour _ASAP7_75t_R
set mask_flavour _ASAP7_75t_L
set ways 4

# Register port and reset nets
# Each register flop has only QN, so these nets carry the complement.
set reset_n [pin_net [register u_core_reset_sync.q] QN]
set access_valid_n [pin_net [register u_csr_port.access_valid] QN]
set access_write_n [pin_net [register u_csr_port.access_write] QN]
for { set bit 0 } { $bit < 8 } { incr bit } {
  set address_n($bit) [pin_net [register "u_csr_port.access_address\[$bit\]"] QN]
}
for { set way 0 } { $way < $ways } { incr way } {
  set data_n($way) [pin_net [register "u_csr_port.access_write_data\[[expr { 8 + $way }]\]"] QN]
}

# Victim terms
# The sources that the victim choice is computed from. A gate on a valid or
# pending term belongs to the victim choice when it is computed from these
# alone and reads more than its own way's valid and correction flags; the
# tag match reads the tags, and the tag error term reads only its way's
# valid and correction flags.
set victim_sources {}
for { set way 0 } { $way < $ways } { incr way } {
  lappend victim_sources "u_tag_path.view_valid\[$way\]" "u_tag_path.view_correction_hit\[$way\]" \
    "u_tag_path.view_dirty\[$way\]" \
    "u_tag_path.g_way\[$way\].u_bank.u_sram/rd_out\[39\]" "u_tag_path.g_way\[$way\].u_bank.u_sram/rd_out\[40\]"
}
lappend victim_sources "u_tag_path.correction_payload\[39\]" "u_tag_path.correction_payload\[40\]"
for { set bit 0 } { $bit < 3 } { incr bit } {
  lappend victim_sources "u_tag_path.view_lru\[$bit\]"
}

proc in_victim_choice { iterm own } {
  set inst [$iterm getInst]
  if { [is_source $inst] } {
    return 0
  }
  set sources [gate_support $iterm]
  if { $sources eq "wide" } {
    return 0
  }
  foreach source $sources {
    if { $source ni $::victim_sources } {
      return 0
    }
  }
  return [expr { [llength [lmap source $sources { expr { $source in $own ? [continue] : $source } }]] > 0 }]
}

# Victim pins of a term, with the polarity that each reads
proc victim_pins { leaves own } {
  set pins {}
  foreach leaf $leaves {
    lassign $leaf iterm polarity
    if { [[$iterm getMTerm] getName] eq "SI" } {
      continue
    }
    if { [in_victim_choice $iterm $own] } {
      lappend pins [list $iterm $polarity]
    }
  }
  return $pins
}

# Invalid terms: a disabled way reads as valid
proc valid_mask { way polarity } {
  global mask_flavour valid_mask_net
  if { ![info exists valid_mask_net($way,$polarity)] } {
    set inputs [list A $::valid_n($way) B $::disable_n($way)]
    if { $polarity == 0 } {
      set valid_mask_net($way,0) [gate NAND2x1$mask_flavour way_disable_valid_$way $inputs "way $way valid or disabled"]
    } else {
      set valid_mask_net($way,1) [gate AND2x2$mask_flavour way_disable_valid_n_$way $inputs "way $way invalid and enabled"]
    }
  }
  return $valid_mask_net($way,$polarity)
}

# Open terms: a disabled way reads as pending
# The pending flag of a way is one gate, the correction register's bit or
# the SRAM's bit 39; it is found from the SRAM pin.
proc pending_term { way } {
  set sram [register "u_tag_path.g_way\[$way\].u_bank.u_sram"]
  set own [list "u_tag_path.view_correction_hit\[$way\]" "u_tag_path.correction_payload\[39\]" \
    "u_tag_path.g_way\[$way\].u_bank.u_sram/rd_out\[39\]"]
  set found {}
  foreach leaf [leaf_loads [pin_net $sram "rd_out\[39\]"]] {
    lassign $leaf iterm polarity
    set out [output_iterm [$iterm getInst]]
    if { $polarity == 0 && $out ne "" && [lsort [support [$out getNet]]] eq [lsort $own] } {
      lappend found [$out getNet]
    }
  }
  if { [llength [lsort -unique $found]] != 1 } {
    error "netlist_patch: way $way has [llength $found] pending terms"
  }
  return [list [lindex $found 0] $own]
}

proc pending_mask { way polarity } {
  global mask_flavour pending_mask_net
  if { ![info exists pending_mask_net($way,$polarity)] } {
    set inputs [list A $::pending_net($way) B $::disable($way)]
    if { $polarity == 0 } {
      set pending_mask_net($way,0) [gate OR2x2$mask_flavour way_disable_pending_$way $inputs "way $way pending or disabled"]
    } else {
      set pending_mask_net($way,1) [gate NOR2x1$mask_flavour way_disable_pending_n_$way $inputs "way $way open and enabled"]
    }
  }
  return $pending_mask_net($way,$polarity)
}

# The pins are classified on the netlist as it stands, before any edit.
for { set way 0 } { $way < $ways } { incr way } {
  set valid_n($way) [pin_net [register "u_tag_path.view_valid\[$way\]"] QN]
  set own [list "u_tag_path.view_valid\[$way\]" "u_tag_path.view_correction_hit\[$way\]"]
  # QN is the complement, so a leaf of polarity 1 reads the valid flag itself
  set leaves [lmap leaf [leaf_loads $valid_n($way)] { list [lindex $leaf 0] [expr { 1 - [lindex $leaf 1] }] }]
  set valid_pins($way) [victim_pins $leaves $own]
  if { [llength $valid_pins($way)] == 0 } {
    error "netlist_patch: no victim pin on the valid flag of way $way"
  }
  lassign [pending_term $way] pending_net($way) own
  set pending_pins($way) [victim_pins [leaf_loads $pending_net($way)] $own]
  if { [llength $pending_pins($way)] == 0 } {
    error "netlist_patch: no victim pin on the pending flag of way $way"
  }
}

# The tree bits feed nothing but the victim choice.
for { set bit 0 } { $bit < 3 } { incr bit } {
  set lru_n($bit) [pin_net [register "u_tag_path.view_lru\[$bit\]"] QN]
  set lru_pins($bit) {}
  foreach leaf [leaf_loads $lru_n($bit)] {
    lassign $leaf iterm polarity
    if { [[$iterm getMTerm] getName] eq "SI" } {
      continue
    }
    if { ![in_victim_choice $iterm {}] } {
      error "netlist_patch: [[$iterm getInst] getName] reads pseudo-LRU bit $bit outside the victim choice"
    }
    lappend lru_pins($bit) [list $iterm [expr { 1 - $polarity }]]
  }
}

# Clock leaf and scan position of the new flops
# The leaf must be ungated, since a leaf behind another register's clock gate
# would lose writes outside that gate's enable. Of the ungated leaves that
# mostly clock register-block flops, we take the one nearest the victim
# pins, since the masks are on the P2 paths, and splice the new flops into
# the chain after one of its flops whose chain successor is on the same leaf,
# so no scan hop crosses leaves. A leaf at the far end of the register block
# left 100 um of wire on each flop's output and missed setup by 157 ps.
proc clock_root_gated { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return 1
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "" || $input eq "NULL" } {
      return 0
    }
    set net $input
  }
}

set victim_x 0
set victim_y 0
set victim_count 0
foreach pin [concat {*}[lmap way [lsort [array names valid_pins]] { set valid_pins($way) }] \
    {*}[lmap way [lsort [array names pending_pins]] { set pending_pins($way) }] \
    {*}[lmap bit [lsort [array names lru_pins]] { set lru_pins($bit) }]] {
  lassign [[[lindex $pin 0] getInst] getLocation] x y
  set victim_x [expr { $victim_x + $x }]
  set victim_y [expr { $victim_y + $y }]
  incr victim_count
}
set victim_x [expr { $victim_x / $victim_count }]
set victim_y [expr { $victim_y / $victim_count }]

set leaves {}
foreach clock [lsort -unique [lmap inst [dict values $registers] {
    expr { [string match u_csr_block.* [$inst getName]] && [[$inst getMaster] getName] eq $flop_master
           ? [[pin_net $inst CLK] getName] : [continue] } }]] {
  set net [$block findNet $clock]
  if { [clock_root_gated $net] } {
    continue
  }
  set sinks 0
  set ours 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr sinks
    if { [string match u_csr_block.* [$inst getName]] } {
      incr ours
    }
  }
  if { 2 * $ours < $sinks } {
    continue
  }
  set distance [expr { abs($sum_x / $sinks - $victim_x) + abs($sum_y / $sinks - $victim_y) }]
  lappend leaves [list $distance $clock]
}
if { [llength $leaves] == 0 } {
  error "netlist_patch: no ungated clock leaf of the register block"
}

# Chain hop on the leaf: a flop whose scan-in is driven, through repeaters
# or directly, by another flop of the same leaf
proc scan_driver { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_source $inst] } {
      return $inst
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getNet]
  }
}

set splice ""
foreach leaf [lsort -real -index 0 $leaves] {
  set leaf_name [lindex $leaf 1]
  set patch_clock_net [$block findNet $leaf_name]
  foreach iterm [lsort -command { apply { { a b } { string compare [[$a getInst] getName] [[$b getInst] getName] } } } \
      [$patch_clock_net getITerms]] {
    set successor [$iterm getInst]
    if { [[$successor getMaster] getName] ne $flop_master } {
      continue
    }
    set predecessor [scan_driver [pin_net $successor SI]]
    if { $predecessor ne "" && [[$predecessor getMaster] getName] eq $flop_master
         && [[pin_net $predecessor CLK] getName] eq $leaf_name } {
      set splice [list $predecessor $successor]
      break
    }
  }
  if { $splice ne "" } {
    break
  }
}
if { $splice eq "" } {
  error "netlist_patch: no scan hop inside an ungated clock leaf of the register block"
}
lassign $splice scan_before scan_after
set scan_enable [pin_net $scan_before SE]

# Address decode
# WAY_DISABLE is 0x34 and ID is 0x00.
set zeros_34 [gate AND5x1$reg_flavour way_disable_address_zeros \
  [list A $address_n(7) B $address_n(6) C $address_n(3) D $address_n(1) E $address_n(0)] \
  "address bits 7, 6, 3, 1, 0 clear for 0x34"]
set ones_34 [gate NOR3x1$reg_flavour way_disable_address_ones \
  [list A $address_n(5) B $address_n(4) C $address_n(2)] "address bits 5, 4, 2 set for 0x34"]
set select [gate AND2x2$reg_flavour way_disable_select [list A $zeros_34 B $ones_34] "address is 0x34"]
set high_zero [gate AND4x1$reg_flavour way_disable_id_high [list A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(4)] \
  "address bits 7 to 4 clear for 0x00"]
set low_zero [gate AND4x1$reg_flavour way_disable_id_low [list A $address_n(3) B $address_n(2) C $address_n(1) D $address_n(0)] \
  "address bits 3 to 0 clear for 0x00"]
set valid [gate INVx1$reg_flavour way_disable_access_valid [list A $access_valid_n] "access strobe"]
set write [gate INVx1$reg_flavour way_disable_access_write [list A $access_write_n] "write flag"]

# Write enable
# A write with every field bit set is dropped.
set some_enabled [gate OR4x1$reg_flavour way_disable_some_enabled \
  [list A $data_n(0) B $data_n(1) C $data_n(2) D $data_n(3)] "not every way disabled by the write"]
set write_enable [gate AND4x1$reg_flavour way_disable_write [list A $select B $some_enabled C $valid D $write] \
  "write of WAY_DISABLE"]
set write_enable_n [gate INVx1$reg_flavour way_disable_write_n [list A $write_enable] "hold select"]

# Flops, each holding its value through a multiplexer, cleared by the core
# reset, and put into the scan chain after the splice flop
set reset [gate INVx1$reg_flavour way_disable_reset [list A $reset_n] "core reset"]
set chain [pin_net $scan_after SI]
for { set way 0 } { $way < $ways } { incr way } {
  set flop_name "u_csr_block.way_disable\\\[$way\\\]\$_SDFFE_PP0P_"
  set disable_n($way) [new_net way_disable_q_n_$way]
  set hold_n [gate AO22x1$reg_flavour way_disable_hold_n_$way \
    [list A1 $write_enable A2 $data_n($way) B1 $write_enable_n B2 $disable_n($way)] \
    "complement of the next value, write or hold"]
  set next [gate NOR2x1$reg_flavour way_disable_next_$way [list A $hold_n B $reset] "cleared by the core reset"]
  new_cell $new_flop_master $flop_name \
    [list CLK $patch_clock_net D $next SE $scan_enable SI $chain QN $disable_n($way)] \
    "WAY_DISABLE bit [expr { 8 + $way }], way $way"
  set chain $disable_n($way)
  set disable($way) [gate INVx2$reg_flavour way_disable_q_$way [list A $disable_n($way)] "way $way disabled"]
}
move_pin [$scan_after findITerm SI] $chain "scan chain continues after the new flops"

# Read-back and ID
# The read data flop takes the decoded value in the cycle of a read strobe,
# so the new terms are ORed (or, for ID bit 0, masked) in front of its D pin.
set read_select [gate AND3x1$reg_flavour way_disable_read [list A $select B $valid C $access_write_n] "read of WAY_DISABLE"]
for { set way 0 } { $way < $ways } { incr way } {
  set bit [expr { 8 + $way }]
  set flop [register "u_csr_block.access_read_data\[$bit\]"]
  set old [pin_net $flop D]
  set data [gate AO21x1$reg_flavour way_disable_read_data_$bit [list A1 $read_select A2 $disable($way) B $old] \
    "read data bit $bit of WAY_DISABLE"]
  move_pin [$flop findITerm D] $data "read data bit $bit takes WAY_DISABLE"
}
set id_read [gate AND4x1$reg_flavour way_disable_id_read [list A $high_zero B $low_zero C $valid D $access_write_n] "read of ID"]
set id_read_n [gate INVx1$reg_flavour way_disable_id_read_n [list A $id_read] "read of ID, low"]
set flop [register "u_csr_block.access_read_data\[0\]"]
set data [gate AND2x2$reg_flavour way_disable_id_bit_0 [list A [pin_net $flop D] B $id_read_n] "ID 0x494F4302, bit 0 clear"]
move_pin [$flop findITerm D] $data "ID revision 0x02"
set flop [register "u_csr_block.access_read_data\[1\]"]
set data [gate OR2x2$reg_flavour way_disable_id_bit_1 [list A [pin_net $flop D] B $id_read] "ID 0x494F4302, bit 1 set"]
move_pin [$flop findITerm D] $data "ID revision 0x02"

# Masks
# One mask net for each way and polarity that the victim pins read
for { set way 0 } { $way < $ways } { incr way } {
  foreach pin $valid_pins($way) {
    lassign $pin iterm polarity
    move_pin $iterm [valid_mask $way $polarity] "invalid term of way $way in the victim choice"
  }
  foreach pin $pending_pins($way) {
    lassign $pin iterm polarity
    move_pin $iterm [pending_mask $way $polarity] "open term of way $way in the victim choice"
  }
}

# Pseudo-LRU select
# Every functional pin of the tree bits takes the steered bit:
#   bit 0: the pair, unless both its ways are disabled
#   bit 1, bit 2: the way in the pair, unless that way is disabled
for { set bit 0 } { $bit < 3 } { incr bit } {
  set lru($bit) [gate INVx1$mask_flavour way_disable_lru_$bit [list A $lru_n($bit)] "pseudo-LRU bit $bit"]
}
set upper_open [gate OR2x2$mask_flavour way_disable_upper_open [list A $disable_n(2) B $disable_n(3)] \
  "ways 2 and 3 not both disabled"]
set steered(0) [gate AO22x1$mask_flavour way_disable_steered_0 \
  [list A1 $lru(0) A2 $upper_open B1 $disable(0) B2 $disable(1)] "steered pair"]
set steered(1) [gate AO22x1$mask_flavour way_disable_steered_1 \
  [list A1 $lru(1) A2 $disable_n(1) B1 $lru_n(1) B2 $disable(0)] "steered way of pair 0"]
set steered(2) [gate AO22x1$mask_flavour way_disable_steered_2 \
  [list A1 $lru(2) A2 $disable_n(3) B1 $lru_n(2) B2 $disable(2)] "steered way of pair 1"]

proc steered_pin { bit polarity } {
  global mask_flavour steered steered_n
  if { $polarity == 0 } {
    return $steered($bit)
  }
  if { ![info exists steered_n($bit)] } {
    set steered_n($bit) [gate INVx1$mask_flavour way_disable_steered_n_$bit [list A $steered($bit)] "steered bit $bit, low"]
  }
  return $steered_n($bit)
}

for { set bit 0 } { $bit < 3 } { incr bit } {
  foreach pin $lru_pins($bit) {
    lassign $pin iterm polarity
    move_pin $iterm [steered_pin $bit $polarity] "pseudo-LRU select bit $bit"
  }
}

# Dead cells
# A repeater whose every load moved to a mask is removed, and so is any cell
# left without loads, up the cone.
proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

set changed 1
while { $changed } {
  set changed 0
  foreach net $patch_nets {
    if { [load_count $net] > 0 } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || [is_source $driver] || $driver in $patch_insts } {
      continue
    }
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        touch [$input getNet]
      }
    }
    lappend patch_removed [$driver getName]
    note removed "[$driver getName] [[$driver getMaster] getName]" "no load left"
    set patch_nets [lsearch -all -inline -not -exact $patch_nets $net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set changed 1
    break
  }
}

# Scan chains
# The chain report of 1.1 gets the new flops after the splice flop; each is
# a QN flop, so the chain's inversions grow with its length.
set chains_in [open $::env(WAY_SCAN_REPORT_IN)]
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
set spliced {}
set header -1
set found 0
foreach line $lines {
  if { [regexp {^chain (\d+) (\S+) length (\d+) inversions (\d+)$} $line - index clock length inversions] } {
    set header [llength $spliced]
  }
  lappend spliced $line
  if { $line eq "  [$scan_before getName]" } {
    set next [lindex $lines [expr { [lsearch -exact $lines $line] + 1 }]]
    if { $next ne "  [$scan_after getName]" } {
      error "netlist_patch: the chain report does not have [$scan_after getName] after [$scan_before getName]"
    }
    foreach inst [lsearch -all -inline -glob [lmap inst $patch_insts { $inst getName }] {u_csr_block.way_disable*}] {
      lappend spliced "  $inst"
    }
    lset spliced $header "chain $index $clock length [expr { $length + $ways }] inversions [expr { $inversions + $ways }]"
    incr found
  }
}
if { $found != 1 } {
  error "netlist_patch: [$scan_before getName] is in $found chains of the report"
}
set chains_out [open $::env(WAY_SCAN_REPORT_OUT) w]
puts $chains_out [join $spliced "\n"]
close $chains_out

# Record
set record [open $::env(WAY_PATCH_REPORT) w]
puts $record "kind\tobject\treason"
foreach edit $patch_edits {
  puts $record [join $edit "\t"]
}
close $record
puts "netlist_patch: [llength $patch_insts] cells added, [llength $patch_removed] removed, [llength $patch_nets] nets changed"
