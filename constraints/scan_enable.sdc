# ============================================================================
# scan_enable.sdc: scan_en settling at its SE and TE pins, times in ps
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Both test modes hold test_mode high. scan_en is left free here, since the
# sign-off modes hold it constant and so never time its edges.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name cclk -period 943   [get_ports cclk]
create_clock -name lclk -period 1000  [get_ports lclk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tclk -period 10000 [get_ports tclk]

source constraints/ports.sdc

# The bounds below are latest arrivals at the pins, in the frame of the
# input delay's reference edge, with the port budget included.

# ----------------------------------------------------------------------------
# cclk
# ----------------------------------------------------------------------------
# The fall ends shift and gets the scan ports' budget outside shift.
set_input_delay -clock cclk -fall -max 300 [get_ports scan_en]
set_input_delay -clock cclk -fall -min 0   [get_ports scan_en] -add_delay

# The controller synchronizes scan_en in two stages on the raw clock, and
# its first capture pulse comes no earlier than the sixth raw edge after the
# fall, which is five periods after the first. Every SE and TE pin of the
# domain must have fallen by then. The port budget and the SE setup time
# are taken out of those five periods.
set scan_enable_fall(cclk) [expr {5 * 943}]

# ----------------------------------------------------------------------------
# lclk
# ----------------------------------------------------------------------------
# Same controller and pulse count as cclk, on the lclk period. The fall is
# referred to cclk as above; lclk is asynchronous to it.
set scan_enable_fall(lclk) [expr {5 * 1000}]

# ----------------------------------------------------------------------------
# tclk
# ----------------------------------------------------------------------------
# The rise starts shift and gets the shift budget of every port.
set_input_delay -clock tclk -rise -max 2000 [get_ports scan_en] -add_delay
set_input_delay -clock tclk -rise -min 0    [get_ports scan_en] -add_delay

# Every SE and TE pin must have risen before the next rising edge of tclk,
# the first shift edge, in every domain.
set scan_enable_rise(cclk) 10000
set scan_enable_rise(lclk) 10000
set scan_enable_rise(pclk) 10000

# pclk registers capture on tclk through the pclk mux in test mode, and the
# tester gives the capture edge no sooner than one tclk period after the
# fall.
set scan_enable_fall(pclk) 10000
