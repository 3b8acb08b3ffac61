# step bookkeeping shared by ci.sh and signoff.sh
passed=0
failed=0
flow_broken=0

step() {
  local name=$1
  shift
  echo "::: $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "::: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "::: $name FAILED in $((SECONDS - start)) s"
    return 1
  fi
}

# a step after a failed flow stage counts as failed without running
after_flow() {
  if [ "$flow_broken" -eq 1 ]; then
    failed=$((failed + 1))
    echo "::: $1 FAILED, not run after an earlier flow failure"
    return 1
  fi
  step "$@"
}

flow_step() {
  after_flow "$@" || flow_broken=1
}
