# ============================================================================
#  break_clock.tcl   Copy of a clock tree with one SRAM clock open
# ============================================================================

read_db $::env(BREAK_DB)

set block [ord::get_db_block]
set opened ""
foreach inst [$block getInsts] {
    if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm rclk]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            $pin disconnect
            set opened "[$inst getName]/rclk"
            break
        }
    }
}
if {$opened eq ""} {
    puts "break_clock: no connected SRAM clock pin"
    exit 1
}
write_db $::env(BREAK_OUTPUT)
puts "break_clock: $opened disconnected"
