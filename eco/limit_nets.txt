# Routed nets of 1.2 that the metal-only stage buffers with a spare, each with the reason

# The stage checks slew with 10% in hand, but sign-off's extraction read these nets further above the stage's.
net7539    a buf_2 into 600 um of wire in the south band, which the router lengthened beside the ECO's wires: sign-off read 199.8 fF against the buf_2's 198.7 (0.184 pF on the stage's extraction)
