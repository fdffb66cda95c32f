# Takes out every spare cell of the egress unit, so that its region holds none.
/^ *- spare_egress_[0-9]+_[a-z0-9]+ / { next }
{ print }
