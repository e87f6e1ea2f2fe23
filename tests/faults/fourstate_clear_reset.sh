#!/bin/sh
# deliberate test bug for the four-state simulation
# Drops the reset of the SRAM clear address in the input unit, so the clear
# never starts from a known address and its control flops stay unknown.

set -e
sed -i "s/      clear_addr <= '0;/      clear_addr <= clear_addr;/" rtl/ifd_input.sv
grep -q "clear_addr <= clear_addr;" rtl/ifd_input.sv
echo "planted: clear_addr keeps no reset value in rtl/ifd_input.sv"
