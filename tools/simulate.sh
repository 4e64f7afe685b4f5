#!/usr/bin/env bash
set -euo pipefail

command -v poppy >/dev/null || { echo "simulate: the four-state simulator is not installed" >&2; exit 127; }

arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --param)
      arguments+=(-G "$2")
      shift 2
      ;;
    --library)
      arguments+=(-work "$2")
      shift 2
      ;;
    --zero-delay)
      arguments+=(-nospecify)
      shift
      ;;
    --random-start)
      arguments+=(-initreg "random:$2")
      shift 2
      ;;
    --saif)
      arguments+=(--activity "$2")
      shift 2
      ;;
    --saif-scope)
      arguments+=(--activity-scope "$2")
      shift 2
      ;;
    --saif-from-ps)
      arguments+=(--activity-from "$2")
      shift 2
      ;;
    *)
      arguments+=("$1")
      shift
      ;;
  esac
done

exec poppy sim "${arguments[@]}"
