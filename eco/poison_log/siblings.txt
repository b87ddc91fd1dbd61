# New register        placed beside
u_sync_poisoned.stage[0] u_sync_lines_out.stage[1]
u_sync_poisoned.stage[1] u_sync_lines_out.stage[1]
u_regs.poisoned_now u_regs.lines_out_now
u_regs.poisoned_last u_regs.lines_out_last
u_regs.poisoned_count u_regs.lines_out_count
u_regs.error[5] u_regs.error[4]
u_io_tx.poisoned_count_gray u_io_tx.count_gray
u_io_tx.poisoned_count u_io_tx.count
u_io_tx.poisoned_sent u_io_tx.count[0]
u_io_count_rst u_io_rst
