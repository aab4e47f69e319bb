# Registers whose next state the change alters, as the patched netlist names them

# RX_FRAMES_BAD, counter 2 of the register port
u_reg_port\.counter\[0\]\[(6[4-9]|[78][0-9]|9[0-5])\]\$_SDFF_PN0_

# second bad frame of a cycle, from the frame parser and in the sequence check
u_link_rx\.u_frame_parse\.s1_error_second\$.*
u_link_rx\.u_frame_parse\.error_second\$.*
u_link_rx\.u_ack_control\.frame_bad_second\$.*
