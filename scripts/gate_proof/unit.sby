[options]
mode ${mode}
depth ${steps}
multiclock on
timeout ${timeout}

[engines]
${engine}

[script]
script read.ys
script expose.ys
read_verilog -formal miter.sv
prep -top gate_miter

# Out-of-range bits of indexed part selects become free values, not x.
techmap t:$$shiftx
setundef -anyseq

[files]
read.ys
expose.ys
miter.sv
