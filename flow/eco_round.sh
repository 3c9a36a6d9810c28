#!/bin/sh
# One ECO round from database IN to OUT (stems without .odb), or with a
# third argument 'antennas' only its antenna repair, run by flow/backend.mk
# with OPENROAD, FLOW_DIR and MCA_SDC set.
in=$1
out=$2

run() {
  script=$1
  from=$2
  to=$3
  MCA_IN=$from.odb MCA_OUT=$to.odb $OPENROAD $FLOW_DIR/$script > $to.log 2>&1 || { tail -20 $to.log; exit 1; }
  grep -h -E '^(TIMING|ECO|ANTENNA|TRUNK clean|TRUNK repair pass: [0-9]+ violations, [0-9]+ of)' $to.log
}

# ROUTE AND CLEAR
# Routes the nets listed beside FROM, then routes the neighbours in their
# violations again, up to four times; last names the result.
route_and_clear() {
  from=$1
  stem=$2
  MCA_ECO_PASS=route run eco.tcl $from $stem
  last=$stem
  if grep -q '^ECO route pass: .* 0 violations, 0 unrouted' $stem.log; then
    return
  fi
  for repair in 1 2 3 4 5 6 7 8; do
    MCA_TRUNK_PASS=repair run trunks.tcl $last ${stem}_repair$repair
    last=${stem}_repair$repair
    if grep -q '^TRUNK clean' $last.log; then
      return
    fi
  done
  echo "ECO: routing violations left after eight repair passes ($last.drc.rpt)"
  exit 1
}

# ANTENNAS ONLY
# The trunk stage ends with this: its repair passes route signal nets again
# with no antenna repair.
if [ "$3" = antennas ]; then
  MCA_ECO_PASS=antenna run eco.tcl $in ${out}_antenna
  if [ -s ${out}_antenna.targets ]; then
    route_and_clear ${out}_antenna ${out}_antenna_route
  else
    last=${out}_antenna
  fi
  cp $last.odb $out.odb
  exit 0
fi

# REPAIR
MCA_ECO_PASS=repair run eco.tcl $in ${out}_repair
if grep -q '^ECO converged' ${out}_repair.log; then
  exit 0
fi
route_and_clear ${out}_repair ${out}_route

# ANTENNAS
MCA_ECO_PASS=antenna run eco.tcl $last ${out}_antenna
if [ -s ${out}_antenna.targets ]; then
  route_and_clear ${out}_antenna ${out}_antenna_route
else
  last=${out}_antenna
fi

# EXTRACTION
MCA_ECO_PASS=extract run eco.tcl $last $out
