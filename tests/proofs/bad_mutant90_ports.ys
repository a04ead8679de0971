plugin -i slang
read_slang --top ahb_regs_miter -D CURRENT_GOLD gold/sync_cell.v gold/cdc_handshake.v gold/ahb_regs.v gate/sync_cell.v gate/cdc_handshake.v gate/ahb_regs.v ahb_regs_miter.sv
hierarchy -top ahb_regs_miter
proc
flatten
setundef -zero -init

# Leave the handshake data free at power-up, where the miter makes both copies equal
setattr -unset init w:*.request_data w:*.captured_data w:*.reply_data

# Give each clock its own edges, which covers every ratio and phase of the
# fabric and core clocks instead of one shared clock
clk2fflogic
formalff -ff2anyinit
techmap
opt -fast
setundef -zero
