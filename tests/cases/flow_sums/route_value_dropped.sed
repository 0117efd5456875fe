# flow/flow.mk with the route stage's settings written without the values of
# its command-line settings, as before ROUTE_HOLD_MISSED_ONLY
s/flow_settings,Final layout,ROUTE_HOLD_MISSED_ONLY)/flow_settings,Final layout)/
