# Chennai-GRE metal-only ECO

# The B0 changes are made on the routed A0 database, which the flow does not reach yet.
puts stderr "eco: the B0 patch has no routed A0 database to work on yet"
exit 1
