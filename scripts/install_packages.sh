#!/usr/bin/env bash
# ============================================================================
# install_packages.sh : install what the build and tests need
# ============================================================================
set -euo pipefail
: "${PDK_ROOT:=/opt/pdk}"
: "${FLOW_HOME:=/opt/orfs/flow}"

# ----------------------------------------------------------------------------
# Debian packages
# ----------------------------------------------------------------------------
debian_packages=(make python3 rsync)
missing=()
for package in "${debian_packages[@]}"; do
  if ! dpkg -s "$package" >/dev/null 2>&1; then
    missing+=("$package")
  fi
done
if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update
  DEBIAN_FRONTEND=noninteractive apt-get install -y "${missing[@]}"
fi

# ----------------------------------------------------------------------------
# Machine tools that no registry serves
# ----------------------------------------------------------------------------
# The EDA tools and the PDK come with the machine; stop early when one is absent
# rather than fail later inside a flow step.
for tool in signoff yosys openroad verilator iverilog klayout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install_packages: required tool '$tool' is not on PATH" >&2
    exit 1
  fi
done
for path in "$PDK_ROOT/ihp-sg13g2" "$FLOW_HOME/Makefile"; do
  if [ ! -e "$path" ]; then
    echo "install_packages: required path '$path' is missing" >&2
    exit 1
  fi
done
python3 -c "import numpy" || python3 -m pip install numpy
