# Start register                 New register that takes over its readers
u_out.weighted_q[0]$_DFF_PN0_    u_out.counted[0]$_DFF_PN0_
u_out.weighted_q[1]$_DFF_PN0_    u_out.counted[1]$_DFF_PN0_
u_out.final_beat_q$_DFF_PN0_     u_out.final_beat_counted$_DFF_PN0_
