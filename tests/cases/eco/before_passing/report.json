{
  "verdict": "PARTIAL",
  "checks": {
    "bench": {"status": "pass", "items": [
      {"name": "run/test=export_stall,seed=13", "status": "pass", "text": "passed"}]},
    "gatesim": {"status": "fail", "items": [
      {"name": "synth/test=export_stall,seed=13", "status": "fail", "text": "fails from seed1"},
      {"name": "final/test=export_stall,seed=13", "status": "pass", "text": "passed"}]}
  }
}
