#!/bin/bash
# Runs a flow command so that it repeats: with address randomization off and
# with only the variables that the flow's scripts read. The top's placement
# orders work by address, so with randomization on two placements from one
# database differed from the initial placement's first iteration on, at four
# threads and at one; with it off, the environment's size still moves the
# heap, so the environment is fixed here too. A stage then repeats for the
# same command in the same checkout folder.
set -euo pipefail
keep=(PATH HOME PYENV_ROOT FLOW_HOME LEVEL OUT_DIR CHANNEL_DIR CHANNEL_DB CHANNEL_SPEF
      CORNER VIEW TOP_DB TOP_SPEF FINAL_DB RC HANDOFF_DIR MODE SDC ODB DIE MACROS
      CHECK_DIR ECO_MODE WRAPPER RTL_FILES)
vars=(LC_ALL=C)
for name in "${keep[@]}"; do
    if [[ -n "${!name+set}" ]]; then
        vars+=("$name=${!name}")
    fi
done
exec env -i "${vars[@]}" setarch "$(uname -m)" -R "$@"
