#!/bin/bash
# Runs one flow tool (OpenROAD or Yosys) so that its memory layout does not
# follow the machine or the checkout: from a fixed path, with a fixed
# environment.
#
# OpenROAD keeps some objects in containers ordered by their addresses (the
# mirroring step of detailed placement, for one, sorts nets whose boxes tie
# in an order taken from a hash of their addresses), so its result follows
# the layout of its heap, and that follows every string it holds: the
# environment and the paths of the checkout among them. Builds at paths of
# different lengths parted after placement, and builds at one path repeated
# byte for byte (run record "Release 1.0.1: two builds from an empty build").
#
# The tree is bind-mounted at /tmp/channel_tracker_flow in a mount namespace
# of the tool's own, the tool runs there, and it sees only the variables
# below: a fixed PATH, HOME and LANG, the kit's locations, and the flow's own
# variables as the Makefile sets them. build/ must be a folder of the tree,
# since a link out of it would put its target's path back into the tool.
set -euo pipefail

fixed=/tmp/channel_tracker_flow
if [[ $# -lt 1 ]]; then
  echo "tool_env.sh: no tool given" >&2
  exit 2
fi
if [[ -L build ]]; then
  echo "tool_env.sh: build/ is a link ($(readlink build)); make it a folder of the tree, or bind-mount a scratch folder on it" >&2
  exit 2
fi
tool=$(command -v "$1") || { echo "tool_env.sh: $1 not found" >&2; exit 2; }
shift

flow_vars=(BUILD BUTTERFLY_UNITS CHECK_DB CHECK_SDC CONSTRAINTS CORNER DB DETAILED_ROUTE_FROM DROUTE_END_ITER
  ECO_CORNERS ECO_HOLD_MARGIN ECO_HOLD_SETUP_MARGIN ECO_IN ECO_OUT ECO_SDC ECO_SETUP_MARGIN FINAL GLOBAL_ROUTE
  GLOBAL_ROUTE_ONLY LABEL MODE MODEL OUT OUT_DIR PAIRS PATCHED PATHS REPORT ROUTED ROUTE_SETUP_LIMIT RTL_FILES
  SIDE SLACKS SPEF TOP VIEW WRAPPER QT_QPA_PLATFORM)
settings=(PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp LANG=C.UTF-8
  "PDK_ROOT=${PDK_ROOT:?}" "FLOW_HOME=${FLOW_HOME:?}" "PYTHON_EXE=${PYTHON_EXE:?}")
for name in "${flow_vars[@]}"; do
  if [[ -v $name ]]; then
    settings+=("$name=${!name}")
  fi
done

mkdir -p "$fixed"
# The namespace's shell mounts the tree and starts the tool; its exit status
# is the tool's. unshare fails if the machine allows no mount namespace, and
# so does the run.
exec unshare --mount --propagation private -- /bin/bash -c '
  set -e
  fixed=$1 tree=$2 tool=$3
  shift 3
  mount --bind "$tree" "$fixed"
  cd "$fixed"
  exec env -i "$@"
' tool_env "$fixed" "$(pwd -P)" "$tool" "${settings[@]}" "$tool" "$@"
