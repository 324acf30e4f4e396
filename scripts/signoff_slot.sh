#!/usr/bin/env bash
# Runs a command in one of SLOTS lock slots under DIR, so that at most SLOTS
# such commands overlap. A slot beside a running one is taken only while
# the machine has NEED_MB of memory available, the measured peak of one
# sign-off run; otherwise the command waits.
# usage: signoff_slot.sh DIR SLOTS NEED_MB COMMAND...
set -u
dir=$1
slots=$2
need_mb=$3
shift 3
mkdir -p "$dir"
while true; do
  for ((slot = 0; slot < slots; slot++)); do
    exec {lock}> "$dir/.slot$slot.lock"
    if flock -n "$lock"; then
      available_mb=$(awk '/^MemAvailable:/ { print int($2 / 1024) }' /proc/meminfo)
      busy=0
      for ((other = 0; other < slots; other++)); do
        [ $other -eq $slot ] && continue
        flock -n "$dir/.slot$other.lock" true || busy=1
      done
      if [ $busy -eq 0 ] || [ "$available_mb" -ge "$need_mb" ]; then
        echo "signoff_slot: slot $slot of $slots, $available_mb MB available"
        "$@"
        status=$?
        exec {lock}>&-
        exit $status
      fi
    fi
    exec {lock}>&-
  done
  sleep 15
done
