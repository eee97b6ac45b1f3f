#!/bin/sh
# Four-state simulation of one testbench
#
# usage: tools/sim.sh TOP LOG SOURCE...
# LIBRARIES names the cell and macro models, INCLUDES the include folders, DEFINES the macros to set,
# THREADS the thread count and TIME_LIMIT the seconds the run may take.
set -u

top=$1
log=$2
shift 2
sim=${SIM:-poppy}

# Cell models are libraries, so that none of their modules becomes a top
options=""
for library in ${LIBRARIES:-}; do options="$options -v $library"; done
for folder in ${INCLUDES:-}; do options="$options -I $folder"; done
for define in ${DEFINES:-}; do options="$options +define+$define"; done
threads=${THREADS:-4}

# Run without specify blocks, from unknown state, and stop a run that hangs
timeout "${TIME_LIMIT:-1800}" $sim sim "$@" $options --top "$top" -nospecify \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "sim: $top ran out of its ${TIME_LIMIT:-1800} s" | tee -a "$log"
elif [ $status -ne 0 ]; then
  grep -E '^(ERROR|FATAL)|: error:' "$log" | head -5
  echo "sim: $top ended with status $status" | tee -a "$log"
fi
exit $status
