# expect: differs at u_regs.u_error_sync.stage1
# The two synchronizer stages swapped in a copy of the list of used spares
s/\tu_regs.u_error_sync.stage1\t/\tSTAGE_ONE\t/
s/\tu_regs.u_error_sync.stage2_n\t/\tu_regs.u_error_sync.stage1\t/
s/\tSTAGE_ONE\t/\tu_regs.u_error_sync.stage2_n\t/
