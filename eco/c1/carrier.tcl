# ============================================================================
# carrier.tcl : change C1 in the partition, a step write runs adaptation
# ============================================================================
# A configuration write to address 4 (step exponent) also clears freeze, in
# the setting register and in the word's own copy:
#   next = write_freeze ? config_data[0] : freeze & ~write_step
# Synthesis forms next once, for both registers, in one OAI22:
#   next = ~((write_freeze | QN) & (~write_freeze | ~config_data[0]))
# with ~write_freeze = OR3(a1, ~a0, common) and common = ~(config_valid &
# ~rst & ~a3 & a2). Its write_freeze input moves to a write to address 4 or
# 5, NOR2(common, a1): on a write to 4 the first term is 1 and the second
# is 1, so next is 0, and on any other cycle next is as before. One spare
# gate beside the OAI22 does it, and the inverter that gave write_freeze is
# left without a load.

set freeze [eco_inst {u_config.freeze$_SDFFE_PP0P_}]
set quiet  [eco_pin_net $freeze QN]

# The hold input: the one load of QN that is a logic gate, not a scan input
# or a hold buffer on the way to one
set hold_pins {}
foreach iterm [$quiet getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} { continue }
  if {[string match {[BH]*} [[[$iterm getInst] getMaster] getName]]} { continue }
  lappend hold_pins $iterm
}
if {[llength $hold_pins] != 1} { error "eco: freeze's QN has [llength $hold_pins] logic loads" }
set hold_pin  [lindex $hold_pins 0]
set select    [$hold_pin getInst]
set select_on [[$hold_pin getMTerm] getName]
eco_note "freeze's next value: [$select getName] ([[$select getMaster] getName]) pin $select_on"

# The write decode of address 5: the select gate's input that an inverter
# drives from an OR3 over config_address[1]'s buffered net, an inverter of
# config_address[0]'s, and the common terms.
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [eco_pin_net $inst Y]
    }
  }
  error "eco: port $name has no input buffer"
}
set a0 [port_net {config_address[0]}]
set a1 [port_net {config_address[1]}]

set write_pin ""
set common    ""
foreach iterm [$select getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inverter [[eco_driver [$iterm getNet]] getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} { continue }
  set decode [[eco_driver [eco_pin_net $inverter A]] getInst]
  if {![string match OR3* [[$decode getMaster] getName]]} { continue }
  set inputs [lmap pin [$decode getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
  if {[lsearch -exact $inputs $a1] < 0} { continue }
  foreach net $inputs {
    if {$net eq $a1} { continue }
    set source [[eco_driver $net] getInst]
    if {[string match INV* [[$source getMaster] getName]] && [eco_pin_net $source A] eq $a0} { continue }
    set common $net
  }
  set write_pin [[$iterm getMTerm] getName]
}
if {$common eq "" || $write_pin eq ""} { error "eco: no write decode of address 5 at [$select getName]" }
eco_note "write_freeze enters [$select getName] at $write_pin, common terms [$common getName]"

# A write to address 4 or 5
lassign [eco_center $select] x y
set write [spare_take NOR2x1 $x $y]
eco_connect $write A $common
eco_connect $write B $a1
eco_connect $write Y [eco_new_net c1_write_step_freeze]
eco_connect $select $write_pin [eco_pin_net $write Y]
