# Registers of the patched lane whose next state changes
u_tx.u_output.checked_data
u_tx.u_output.checked_k
u_tx.u_output.checked_bytes
u_tx.u_output.checked_scramble
u_tx.u_output.frame_held_data
u_tx.u_output.frame_replaced
