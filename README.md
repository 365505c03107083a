# Javelina PFB

Two-band, 48-channel oversampled polyphase channelizer for a geodetic
reference-station receiver, in SystemVerilog for the LFE5U-85F (CABGA554),
with a bit-exact NumPy model.

Test command: `bash .ci/run`
