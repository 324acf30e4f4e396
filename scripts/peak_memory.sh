#!/usr/bin/env bash
# Runs a command in a process group of its own and prints the group's peak
# resident memory, sampled every 5 s, when it ends.
# usage: peak_memory.sh COMMAND...
set -u
setsid "$@" &
pid=$!
peak=0
while kill -0 "$pid" 2> /dev/null; do
  rss=$(ps -o rss= -g "$pid" 2> /dev/null | awk '{ total += $1 } END { print total + 0 }')
  [ "$rss" -gt "$peak" ] && peak=$rss
  sleep 5
done
wait "$pid"
status=$?
echo "peak_memory: $((peak / 1024)) MiB resident at most in the command's process group"
exit $status
