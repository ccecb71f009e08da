# The router's repair buffers every net into or over a hardened block, and
# every long net, for an edge of about 71 ps against crosstalk from switching
# neighbours (RSZ-9972, RSZ-9976). No limit of sign-off asks for that edge, and
# at the top it took about 19,000 buffers. The setting is kept in the database
# for every later step.
set_signoff_parts -noise_cures 0
