# Register file clocks off the tree

# Take the register files' clock pins off the clock net before the tree is
# built. The tree builder would give them a macro tree of their own, clocked
# well apart from the registers that they exchange data with. They are hung
# on the register tree after it is built.
set block [ord::get_db_block]
set ::link_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "[$inst getName]/$pin has no clock net"
    }
    $iterm disconnect
    lappend ::link_macro_clock_pins [list [$inst getName] $pin]
  }
}
puts "cts_pre: [llength $::link_macro_clock_pins] register file clock pins taken off the clock net"
