# Nets that the bank's ECO stage routes again, by name in the routed database.
# The ECO route of run B16 stopped with DRT-1231 (a pin without an access point)
# on the scan input of u_link.count[0], a net that the stage had not touched,
# and a second route in the same session stalled at 45 markers.
net2425    # scan input of u_link.count[0]
