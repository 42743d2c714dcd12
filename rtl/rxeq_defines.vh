// Design-wide settings
`define RXEQ_FIR_TAPS 12
