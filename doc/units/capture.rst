.. ===========================================================================
.. capture.rst   ADC capture, strobe phases and alignment controller
.. ===========================================================================

ADC Capture and Alignment
=========================

1. Design
---------

Each band has one ``adc_capture``, which takes the seven data pairs and the
band's strobe copy in its ADC domain and writes one marked word per ADC
cycle into the 16-deep band FIFO. The alignment controller ``align_ctrl``
takes the dsp strobe copy, runs the timeline and reads both band FIFOs in
the dsp domain. Every pin passes its own ``ddr_input``, which holds the
``DELAYF`` with its stepping logic on ``clk_dsp`` and the ``IDDRX1F``. The
alignment rules are those of section 2.1 of the specification, and the
strobe phase, the edge read-back and the board set-up are those of section
3.5 of the interface document.

Both outputs of each strobe ``IDDRX1F`` are used. The rising-edge output
``q_rise`` (``Q0``) and the falling-edge output ``q_fall`` (``Q1``) of one
cycle hold the strobe at ``t_n`` and at ``t_n + T/2``, and that cycle also
presents the even and odd bits of sample ``n``. The copy's ``PHASE`` selects
one of them for the marker or the strobe cycle. No logic of the unit
chooses the phase, so it changes only with the input ``strobe_phase``.

2. Ports
--------

The ports added for the strobe phase are listed below. The other ports are
those of release 2.0. Both units take ``strobe_phase`` as a level in the
dsp domain and give the edge classes as one-cycle pulses in the dsp domain.

===============  ================  =====  ===  ==================================================
Unit             Port              Width  Dir  Meaning
===============  ================  =====  ===  ==================================================
``adc_capture``  ``strobe_phase``  1      in   ``PHASE`` of the band's strobe copy
``adc_capture``  ``edge_early``    1      out  the read side took the word of an early edge
``adc_capture``  ``edge_late``     1      out  the read side took the word of a late edge
``align_ctrl``   ``strobe_phase``  1      in   ``PHASE`` of the dsp strobe copy
``align_ctrl``   ``edge_early``    1      out  the dsp copy showed an early edge
``align_ctrl``   ``edge_late``     1      out  the dsp copy showed a late edge
===============  ================  =====  ===  ==================================================

3. Band capture
---------------

In every ADC cycle the word register takes bits ``2i`` and ``2i + 1`` from
``q_rise`` and ``q_fall`` of pair ``i``, and three flags are formed from the
strobe outputs of the same cycle.

============  ===========================================================
Flag          Set in the cycle in which
============  ===========================================================
``marker``    the selected output is high and was low in the cycle before
early edge    ``q_rise`` or ``q_fall`` is high, both were low in the cycle
              before, and ``q_rise`` is high
late edge     ``q_rise`` or ``q_fall`` is high, both were low in the cycle
              before, and ``q_rise`` is low
============  ===========================================================

The selected output is ``q_fall`` when ``strobe_phase`` is set and
``q_rise`` otherwise. The word and its three flags enter the FIFO together,
so the word marked with ``strobe_phase`` set is the sample whose even bits
were taken half a period before the strobe was first seen high on
``q_fall``. The ADC domain takes ``strobe_phase`` through a two-flop
synchronizer without a reset, so the phase in force is the same before and
after every ADC domain reset, and a change reaches the marker within three
ADC cycles. The marker and last-level registers are reset to the state of
a strobe that is already high, so a strobe high at the end of a reset is
not marked.

The read side gives ``edge_early`` or ``edge_late`` in the cycle after it
takes a word with that flag (``rd_en`` high and the FIFO not empty). Every
word is taken once unless the FIFO is reset, because an armed band drops
words and a released band reads one word per cycle.

4. dsp strobe copy
------------------

``align_ctrl`` registers the output selected by ``strobe_phase`` in
``strobe_reg``, and the strobe cycle ``t_s`` is the first cycle in which
``strobe_reg`` is high. The edge flags are formed as in section 3 from the
``ddr_input`` outputs and registered, so ``edge_early`` or ``edge_late`` is
high in the first cycle in which the registered ``q_rise`` or ``q_fall`` is
high. An early edge therefore comes with the rise of ``strobe_reg`` at
either phase, and a late edge with its rise at ``PHASE`` 1, one cycle
before its rise at ``PHASE`` 0.

5. Test points
--------------

The capture unit testbench (``tb/unit/capture``) reads the marked word from
the ``marker``, ``write_enable`` and ``word`` registers of ``adc_capture``
and the strobe cycle from ``strobe_reg`` and ``strobe_last`` of
``align_ctrl``, and those names are kept. The ``IDDRX1F`` and ``DELAYF``
models of the unit testbench (``tb/unit/capture/primitives.sv``) behave as
section 3.5 of the interface document describes, with 25 ps per step.

6. Unit tests
-------------

``tb/unit/capture/run.sh`` builds the testbench once and runs the
scenarios below. Each scenario ends with ``PASS NAME`` only when every
check passed.

===============  ==============================================================
Scenario         Checks
===============  ==============================================================
``main``         alignment, release and checks on the rising phase, a
                 misplaced marker, a 0.5 us gap and a 2 us clock loss
``ppm_a``,       clock monitor at 150 and 300 ppm off nominal
``ppm_b``
``phase_late``   band 1 and the dsp copy on the falling phase, edges in the
                 half period after a rising capture edge: band 1 marks one
                 sample before band 0, ``t_s`` comes one cycle earlier, every
                 copy is classed late, and both hold through a band re-arm
``phase_early``  as ``phase_late`` with the ADC edges in the half period
                 before a rising capture edge, where both phases mark the
                 same sample and the ADC copies are classed early
===============  ==============================================================

The clocks of both ADCs have the same phase in the phase scenarios, so
the two bands number their samples alike. No scenario releases an ADC
domain reset within three ADC cycles of a strobe edge, so the phase copy
having no reset is not tested there.
