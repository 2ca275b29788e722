# the MBIST pass bits into the TAP, the controller of the metal-only ECO
[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass*"]
to = ["u_tap.pass_copy*"]
reason = "the pass bits are loaded one clk edge before done rises and then held, through a core reset too, until the next run clears them; the TAP copies them only on the rising edge of its synchronized done"
