# expect: clock_tree/amo_slice/slow
# env: CHECK_LEVEL=amo_slice CHECK_CORNER=slow
# The placed database has no clock tree yet, so the check must fail as such.
