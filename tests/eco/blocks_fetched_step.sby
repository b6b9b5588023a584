[options]
mode prove
depth @DEPTH@
timeout @TIMEOUT@

[engines]
smtbmc yices

[script]
read_slang -j 1 --top engine_regs engine_regs.sv sync_2ff.sv blocks_fetched_step.sv
prep -top engine_regs

[files]
engine_regs.sv @SOURCE@
sync_2ff.sv @SYNC@
blocks_fetched_step.sv @CHECKER@
