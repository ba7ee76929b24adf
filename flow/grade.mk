# Speed grade of the layout
# The layout is closed at the 1.6 GHz grade's core period, in ps, and
# sign-off judges it at both grades. The constraints read the period from
# this variable.
export SCE_CORE_PERIOD = 625
