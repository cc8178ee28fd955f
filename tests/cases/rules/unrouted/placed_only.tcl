# expect: rules/amo_slice/trunk_layers
# env: CHECK_LEVEL=amo_slice
# The placed database itself: trunk and band items must fail as not routed.
