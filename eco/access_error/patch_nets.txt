# ports of the patch terms and the nets of the routed base that they read or the pins that they drive; a
# buffered input is read through a spare buffer placed beside the base net's driver
input	cmd_addr[0]	u_core.u_spi_regs.u_slave.cmd_addr_q[0]
input	cmd_addr[1]	u_core.u_spi_regs.u_slave.cmd_addr_q[1]
input	cmd_addr[2]	u_core.u_spi_regs.u_slave.cmd_addr_q[2]
input	cmd_addr[3]	u_core.u_spi_regs.u_slave.cmd_addr_q[3]
input	cmd_addr[4]	u_core.u_spi_regs.u_slave.cmd_addr_q[4]
input	cmd_addr[5]	u_core.u_spi_regs.u_slave.cmd_addr_q[5]
input	cmd_addr[6]	u_core.u_spi_regs.u_slave.cmd_addr_q[6]
input	cmd_read	u_core.u_spi_regs.u_slave.cmd_read_q
# start && ready_q, the D of command_q
input	start_ready	_28480_
# the base's next state of EVENTS bit 7, taken off its D pin
input	events7_next	_28587_
# B1 of the last gate ahead of the read data register's bit 8, the read value's side
input	answer8_select	_37754_
# cmd_addr == 0x01, the select of VERSION in the read multiplexer (read data bits 1, 2 and 9); its nor2 driver
# took the 630 um to the patch's gate beside the read data register to a slew of 2.52 ns, over the limit of
# 2.51 ns, on its base loads too, so a spare buffer beside the driver takes the long wire
input	version_select	_06096_	buffered
# start && ready_q && cmd_read with an address other than TMPL_D0 and TRK_D0: the read data register takes read_value
input	read_select	net16375
output	events7_d	u_core.u_spi_regs.events_q[7]$_DFF_PN0_/D
output	answer8_select_d	_72750_/B1
