# the MBIST pass bits into the TAP, release 1.4's controller
[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass*"]
to = ["u_tap.pass_copy*"]
reason = "the pass bits are set together with done and held until the request falls; the TAP copies them only on the rising edge of its synchronized done"
