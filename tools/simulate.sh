#!/bin/sh
set -e
top=$1
shift
exec poppy sim --top "$top" -nospecify --threads 2 --build-threads 2 "$@"
