# Nets that the tally's ECO stage routes again, by name in the routed database.
# The ECO route of run T11 stopped with DRT-1231 (a pin without an access point)
# on the scan inputs of two registers west of macro 2, on nets that the stage
# had not touched; with their wires taken up first, the router gives those pins
# new access points. After three such stops in one session the router's third
# run stalled at 954 markers, so the nets are named here rather than left to the
# stage's retry.
_003006_    # scan input of g_macro[2].u_lane.w_word_other[56]
net23555    # scan input of g_macro[2].u_lane.h_word[58]
