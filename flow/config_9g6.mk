# Vireo-D2D on ASAP7, 9.6 Gb/s grade (release 2.2): the 8.5 Gb/s settings (config.mk) with the grade's own on top.
# The grade keeps the 8.5 Gb/s grade's outline, macro places, pins and supply pins, and is built again from synthesis at
# core_clk 833.333 ps. Each section below holds only what differs, under the same heading as in config.mk, since
# the stage hashes read the files section by section.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
# The frozen script at the grade's clock
export ABC_CLOCK_PERIOD_IN_PS = 833

# Parasitics

# Clock tree
