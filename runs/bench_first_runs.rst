Top bench: first runs on the whole design
=========================================

The first run of the top-level bench on the integrated RTL
(``signoff run signoff/ffbr_top.toml --only lock,design,bench``) passed only
the idle run. Every run that compares samples failed, and the workload run
printed::

    ERROR: port 7: sample 35 is 00010000, expected fffd0000
    ERROR: calibration: port 5 gave 0 samples above half the impulse

With the output slot's negation taken out of the model, the calibration
impulses matched bit for bit, which located the fault. The switch's read path
negated odd source channels where the source and output parities differ, but
not the odd slots of an odd output frame, which carry the output frame's
rotation by ten since that rotation was moved out of the synthesis. Each
output therefore depended on the strobe parity. With the second condition in
``rtl/read_section.sv`` ten of twelve runs matched the model.

The two remaining runs failed on the first edges of a reset::

    ERROR: port 5: tx_valid high at 8034076 where it must be low

``tx_valid`` took its reset from the registered ``tx_side_run``, one edge
after the synchronized reset, and is now cleared by the synchronized pin
directly. After the bench was made stronger against surviving mutants, the
workload and disable runs failed at ports 4 and 5: ``ifft20`` kept a half
collected frame through a port stop and finished it with new samples after
the restart, so history from before the start reached tx. It is now held in
reset while the frame counter is stopped.

===================================  ==========  ==============  ===========
RTL                                  runs pass   latency cycles  items
===================================  ==========  ==============  ===========
integrated RTL                       1 of 12     not measured    21 of 32
with the slot negation               10 of 12    1,472           30 of 32
with the tx reset and ifft20 fixes   12 of 12    1,472           32 of 32
===================================  ==========  ==============  ===========
