# Hold trace: laypnr's hold repair with nothing kept in hand at endpoints
# that meet the margin
TRACE_MISSED_ARGS = -hold_missed_only
