# leveret_epc: an ECO stage's route again, from the database ahead of it, with the nets of the
# pins that stopped it on DRT-1231 routed too (flow/lib/top_eco.tcl, eco_route_nets)
source flow/leveret_epc/setup.tcl
source flow/lib/top_eco.tcl

set stage $::env(ECO_STAGE)
read_db build/$level/$stage.preroute.odb
set block [ord::get_db_block]

# Pins as the router prints them, which is the database's own name, brackets escaped
set channel [open build/$level/$stage.route_pins r]
foreach pin [split [string trim [read $channel]] "\n"] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco route: no instance for $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco route: [$net getName] routed again, for $pin"
}
close $channel

puts "eco route: [eco_detailed_route build/$level/reports/${stage}_drc.rpt $stage] markers"
flow_save $level $stage
