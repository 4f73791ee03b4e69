# MACRO WRAPPERS
# The pins of each wrapper become ports of its unit, the read data an input
# and the rest outputs.
expose -evert rel12_${unit}/t:tsc_sram_* rel14_${unit}/t:tsc_sram_*
${cut}
# REGISTERS
expose -dff rel12_${unit} rel14_${unit}
