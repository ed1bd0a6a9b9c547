# Budgets that the router's repair sessions of the chip read after the func constraints; sign-off does not
# read this file.
#
# The router's extraction counts a bond pad's plate into the net of its pad, so the flow reads the irq pad
# about 2 ns slower than sign-off does, sets that end apart as out of reach, and leaves the path inside the
# core as it stands: run chip_overhang missed irq's bound by 0.033 ns at sign-off. The core's part of the
# path gets a bound of its own at the pad cell's input: irq's bound of one core period, less the pad's delay
# into the board's 10 pF at the slow corner (4.50 ns in sign-off's timing), less 0.3 ns in hand.
set core_period [get_property [get_clocks clk_core] period]
set_max_delay [expr {$core_period - 4.5 - 0.3}] -to [get_pins u_pad_irq/c2p]
