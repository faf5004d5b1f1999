#!/usr/bin/env bash
# Four-state simulator of the testbench script
exec poppy sim "$@"
