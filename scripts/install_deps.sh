#!/usr/bin/env bash
# ==============================================================
#  install_deps.sh   Packages that builds and tests need
# ==============================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Debian packages
missing=""
for package in python3-venv make patch; do
    dpkg -s "$package" >/dev/null 2>&1 || missing="$missing $package"
done
if [ -n "$missing" ]; then
    apt-get update -q
    apt-get install -y -q $missing
fi

# Python environment for the reference model tests
venv=build/venv
if [ ! -x "$venv/bin/python" ]; then
    python3 -m venv "$venv"
fi
"$venv/bin/python" -m pip install -q --disable-pip-version-check pytest==8.3.4
