#!/bin/bash
# Runs the ECO stage (the command line given, flow/common/eco.tcl) and
# starts it again in a new session while it exits with status 3, which it
# does after the detailed router found a pin without an access point
# (DRT-1231), with ECO_ATTEMPT counting the sessions from 0. eco.tcl itself
# stops with an error at its fifth session.
set -u
attempt=0
while true; do
  status=0
  ECO_ATTEMPT=$attempt "$@" || status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  attempt=$((attempt + 1))
  if [ "$attempt" -gt 4 ]; then
    echo "eco_attempts: the ECO asked for a sixth session" >&2
    exit 1
  fi
  echo "eco_attempts: session $attempt of the ECO"
done
