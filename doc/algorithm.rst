Dulcimer-IMM algorithm
======================

Every detection word runs one interacting-multiple-model (IMM) update of one
track. A track carries three extended Kalman filters on a common Cartesian
frame (sensor at the origin, x along azimuth 0): constant velocity (CV),
constant turn (CT) and constant acceleration (CA). The update mixes the three
models, predicts each one over ``dt``, updates each one with the polar
measurement inside its own gate, forms new mode probabilities in the log
domain and sends the combined estimate. All arithmetic is FP32 as defined by
the arithmetic note (fused multiply-add with one rounding, subnormals flushed
to zero). The steps below are given in the order in which the program
computes them. The exact order of the roundings is the program itself, and
the reference model executes it bit for bit.

Track state
-----------

A track fills 64 bank words. Covariances are kept as upper triangles, row by
row (for CV: xx, xy, xvx, xvy, yy, yvx, yvy, vxvx, vxvy, vyvy).

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 3
     - CV state ``x, y, vx, vy``
   * - 4 to 13
     - CV covariance, 10 words
   * - 14 to 18
     - CT state ``x, y, vx, vy, w`` (w in rad/s)
   * - 19 to 33
     - CT covariance, 15 words
   * - 34 to 39
     - CA state ``x, y, vx, vy, ax, ay``
   * - 40 to 60
     - CA covariance, 21 words
   * - 61 to 63
     - mode probabilities ``mu_cv, mu_ct, mu_ca``

Two more items per track live in the sequencer and not in the banks: an
``initialised`` flag and ``last_tag``, the 4-bit scan tag of the track's
previous update or of its initialisation.

Bank p holds component p (x, y, vx, vy) of every model in its words 0 to 5,
so that the combined estimate and the per-component steps run on all four
lanes at once. The other 40 words fill words 6 to 15 of the four banks.

.. list-table::
   :header-rows: 1

   * - Bank word
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - 0, 1, 2
     - CV, CT, CA x
     - CV, CT, CA y
     - CV, CT, CA vx
     - CV, CT, CA vy
   * - 3, 4, 5
     - CV, CT, CA P_xx
     - CV, CT, CA P_yy
     - CV, CT, CA P_vxvx
     - CV, CT, CA P_vyvy
   * - 6 to 9
     - mu_cv, mu_ct, mu_ca, CT w
     - CV P_xy, P_xvx, P_xvy, P_yvx
     - CT P_yvy, P_vxvy, P_xw, P_yw
     - CA P_yvy, P_vxvy, P_xax, P_xay
   * - 10 to 15
     - CA ax, ay, CT P_ww, CA P_axax, P_axay, P_ayay
     - CV P_yvy, P_vxvy, CT P_xy, P_xvx, P_xvy, P_yvx
     - CT P_vxw, P_vyw, CA P_xy, P_xvx, P_xvy, P_yvx
     - CA P_yax, P_yay, P_vxax, P_vxay, P_vyax, P_vyay

Symbols
-------

.. list-table::
   :header-rows: 1

   * - Symbol
     - Register or value
   * - ``T``
     - SCAN_INTERVAL
   * - ``p_ij``
     - TPM_ij, probability of a switch from model i to model j
   * - ``q_cv``, ``q_ct``, ``q_w``, ``q_ca``
     - Q_CV, Q_CT, Q_TURN, Q_CA
   * - ``R``
     - diag(R_RANGE, R_AZIMUTH, R_RATE)
   * - ``G_j``
     - GATE_CV, GATE_CT, GATE_CA
   * - ``p_min``, ``L_floor``, ``mu_floor``
     - PIVOT_MIN, LIKELIHOOD_FLOOR, MODE_FLOOR
   * - ``theta_s``
     - 1.0, the CT series switch on abs(w dt)
   * - ``r_min``
     - 1.0 m, the range clamp before 1/r
   * - Newton steps
     - two after every reciprocal or inverse-square-root seed (the seeds
       are good to about 9 bits, two steps give full FP32)

Models
------

The CV and CA models are linear. Per axis, CV moves ``(p, v)`` and CA moves
``(p, v, a)``:

.. code-block:: text

   CV  p' = p + dt v                   v' = v
   CA  p' = p + dt v + (dt^2/2) a      v' = v + dt a       a' = a

Their process noise per axis, for white acceleration (CV) and white jerk
(CA) of density q, is:

.. code-block:: text

   Q_cv = q_cv [ dt^3/3  dt^2/2 ]      Q_ca = q_ca [ dt^5/20  dt^4/8  dt^3/6 ]
               [ dt^2/2  dt     ]                  [ dt^4/8   dt^3/3  dt^2/2 ]
                                                   [ dt^3/6   dt^2/2  dt     ]

The CT model turns the velocity at rate w. With ``s = sin(w dt)`` and
``c = cos(w dt)``:

.. code-block:: text

   x'  = x + A vx - B vy        A = s / w
   y'  = y + B vx + A vy        B = (1 - c) / w
   vx' = c vx - s vy
   vy' = s vx + c vy
   w'  = w

Its Jacobian has the identity for the position columns, the rotation
``[[A, -B], [B, A]]`` and ``[[c, -s], [s, c]]`` in the velocity columns, and
a turn-rate column

.. code-block:: text

   dx'/dw  = vx A_w - vy B_w    A_w = dA/dw = (dt c - A) / w
   dy'/dw  = vx B_w + vy A_w    B_w = dB/dw = (dt s - B) / w
   dvx'/dw = -dt vy'
   dvy'/dw =  dt vx'

CT process noise is the CV form with ``q_ct`` on both axes plus
``q_w dt`` on ``w``.

The time step is ``dt = k T`` with ``k = (scan_tag - last_tag) mod 16``.

Update steps
------------

1. Classify the word
~~~~~~~~~~~~~~~~~~~~

The word is a coast when its coast bit is set or when range, azimuth or
range rate is a NaN or an infinity (``bad_measurement``). A word for a track
that is not initialised takes the path of the section on special cases.

2. Mixing
~~~~~~~~~

The predicted mode probabilities and the mixing weights are:

.. code-block:: text

   c_j  = sum_i p_ij mu_i
   w_ij = p_ij mu_i / c_j

``1/c_j`` is a reciprocal seed refined by Newton steps, and ``ln c_j`` is
taken now for step 7. When ``k = 0`` the transition matrix is replaced by the
identity, so a second word in one scan does not mix again.

The four common components ``x, y, vx, vy`` and their 4x4 covariance block
are mixed in the usual way, for each destination model j:

.. code-block:: text

   m_j        = sum_i w_ij x_i                            (common components)
   P0_j[a,b]  = sum_i w_ij (P_i[a,b] + d_ij[a] d_ij[b])   d_ij = x_i - m_j

A component that only model j has (w of CT, ax and ay of CA) is missing in
both other models. For those, mixing uses model j's own mean and covariance
terms, and the spread term of a missing component is zero. Since the weights
sum to one, this leaves the component's mean and every covariance term in
its row and column equal to model j's own values. Only the common mean and
the 10 words of the common block are therefore mixed, and CT's turn rate is
never pulled toward zero.

3. Prediction
~~~~~~~~~~~~~

Each model is predicted from its mixed state with ``P' = F P F^T + Q``. The
program forms ``M = P F^T`` and then ``F M``, so that every term of ``F`` of
the form ``I + dt E`` costs one fused multiply-add.

For CT the program forms ``theta = w dt`` and both ways of computing
``A, B, A_w, B_w, s, c``, and keeps one by the test ``abs(theta) < theta_s``:

- Series, below ``theta_s``. With ``u = theta^2``, six terms of each series
  in Horner form:

  .. code-block:: text

     A   = dt        (1 - u/6 + u^2/120 - u^3/5040 + u^4/362880 - u^5/39916800)
     B   = dt theta  (1/2 - u/24 + u^2/720 - u^3/40320 + u^4/3628800 - u^5/479001600)
     A_w = dt^2 theta (-1/3 + u/30 - u^2/840 + u^3/45360 - u^4/3991680 + u^5/518918400)
     B_w = dt^2      (1/2 - u/8 + u^2/144 - u^3/5760 + u^4/403200 - u^5/43545600)
     s   = w A
     c   = 1 - w B

- Closed form, at or above ``theta_s``. ``s`` and ``c`` come from the CORDIC
  rotation of ``theta`` wrapped to (-pi, pi], ``1/w`` is a reciprocal seed
  refined by Newton steps, and ``A, B, A_w, B_w`` follow from the model
  section.

The switch point follows from two errors. The closed form loses accuracy as
theta falls, because ``1 - c`` and ``dt c - A`` cancel. At theta = 1 its
terms are still within 2 ulp of the exact values (worst is ``B_w``, then
``A_w``), while below 0.75 ``A_w`` is 7 ulp out and growing as 1/theta^2.
The series, cut after six terms, is short of the exact value by at most
0.007 ulp at theta = 1 (the first term left out is ``u^6/13!`` for A, and
``B_w`` has the largest remainder). So at the switch both forms agree to FP32
precision, and the series is used wherever the closed form would cancel. At
``w = 0`` the series gives ``A = dt``, ``B = A_w = 0``, ``B_w = dt^2/2``,
``s = 0``, ``c = 1``, and ``1/w`` is not used.

With ``k = 0`` every model keeps its mixed state and covariance, because
``dt``, and with it every ``Q`` term, is zero.

4. Measurement prediction
~~~~~~~~~~~~~~~~~~~~~~~~~

For each model, from its predicted ``x, y, vx, vy``:

.. code-block:: text

   r, az  = CORDIC vectoring of (x, y)         az in (-pi, pi]
   ir     = 1 / sqrt(max(x^2 + y^2, r_min^2))  (inverse-square-root seed and Newton steps)
   cx     = x ir,   sy = y ir
   rr     = vx cx + vy sy

The Jacobian has non-zero columns only for ``x, y, vx, vy``:

.. code-block:: text

   H = [ cx               sy               0    0  ]
       [ -sy ir           cx ir            0    0  ]
       [ (vx - rr cx) ir  (vy - rr sy) ir  cx   sy ]

The innovation is

.. code-block:: text

   nu = ( r_m - r,  wrap(wrap(az_m) - az),  rr_m - rr )

where ``wrap`` maps an angle to (-pi, pi]. The measured azimuth is wrapped
first, once per record, by the CORDIC, because the port allows any value.
The difference then lies in (-2 pi, 2 pi), and the outer wrap is done on the
PEs to save CORDIC operations (one may start only every 40 cycles):

.. code-block:: text

   n   = (dz / (2 pi) + 1.5 * 2^23) - 1.5 * 2^23     (nearest integer, -1, 0 or 1)
   nu1 = (dz - n * twopi_hi) - n * twopi_lo

with ``twopi_hi`` the FP32 value nearest 2 pi and ``twopi_lo`` the FP32 value
nearest the remainder. An update therefore takes five CORDIC operations: the
wrap of ``az_m``, the rotation for CT and one vectoring per model.

5. Innovation covariance and factors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``PH = P H^T`` (n x 3, n = 4, 5 or 6), ``S = H PH + R`` is 3x3. S is
factorised as ``L D L^T`` with unit lower L:

.. code-block:: text

   p0  = S00                          i0 = 1/p0
   l10 = S01 i0                       l20 = S02 i0
   p1  = S11 - l10 S01                i1 = 1/p1
   e12 = S12 - l20 S01                l21 = e12 i1
   p2  = S22 - l20 S02 - l21 e12      i2 = 1/p2

Each pivot is tested as ``p > p_min`` before its reciprocal is used. The
comparison is false for a NaN, so a NaN anywhere in S fails it. Reciprocals
are seeds refined by Newton steps on the PEs. Then

.. code-block:: text

   y   = L^-1 nu                 (forward substitution)
   d2  = y0^2 i0 + y1^2 i1 + y2^2 i2
   lds = ln p0 + ln p1 + ln p2   (log det S)

6. Gate and update
~~~~~~~~~~~~~~~~~~

Model j is inside its gate when every pivot passed, the word is not a coast,
and ``d2 <= G_j``. The state update uses ``U = PH L^-T`` (each row u solves
``L u = PH[a,:]``) and ``V = U D^-1``:

.. code-block:: text

   x+[a]    = x[a] + V[a,:] . y
   P+[a,b]  = P[a,b] - V[a,:] . U[b,:]     (upper triangle)

which is ``x + K nu`` and ``P - K S K^T`` with ``K = P H^T S^-1``. A model
outside its gate keeps its predicted state and covariance.

7. Likelihoods and mode probabilities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The log-likelihood leaves out the constant ``-(3/2) ln 2 pi``, which cancels
in the normalisation:

.. code-block:: text

   L_j = max(-(d2 + lds) / 2, L_floor)   inside the gate
   L_j = L_floor                         outside the gate

The mixing unit normalises by log-sum-exp and applies the floor:

.. code-block:: text

   a_j  = ln c_j + L_j
   m    = max_j a_j
   g    = ln(sum_j exp(a_j - m))
   mu_j = max(exp(a_j - m - g), mu_floor)
   mu_j = mu_j / sum_k mu_k

The last division is a reciprocal seed and Newton steps on the PEs. When all
three models are outside, every ``L_j`` is the floor and the new mode
probabilities are the predicted ones, ``c_j``, with the floor applied.

The mixing weights of the next update are formed from these ``mu_j`` at the
start of that update (step 2), because the transition matrix in force then
may differ from today's.

8. Combined estimate and record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the common components, with the new mode probabilities and the
updated (or predicted) states:

.. code-block:: text

   xc[a]    = sum_j mu_j x_j[a]
   Pc[a,a]  = sum_j mu_j (P_j[a,a] + (x_j[a] - xc[a])^2)

Beat 0 is ``xc``, beat 1 the new ``mu_j`` and the status word, and beat 2
``Pc`` for x, y, vx and vy. All 64 words are written back and ``last_tag``
takes the word's scan tag.

Special cases
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Coast bit set
     - Every model predicts and takes ``L_floor``. Status ``coasted``.
   * - NaN or infinity in range, azimuth or range rate
     - As a coast, with ``bad_measurement`` as well. The measurement never
       reaches the arithmetic, so no NaN enters the state.
   * - Every model outside its gate
     - As a coast (``coasted``), ``gated_in`` all zero.
   * - Pivot of S fails in model j
     - ``pivot_fail[j]``. Model j is outside its gate and only predicts.
       ``pivot_fail`` reports S on coast words too, because S does not
       depend on the measurement.
   * - Track not initialised
     - Nothing is written and ``last_tag`` stays. The record has zeros in
       every FP32 field, and its status holds only ``track_id``,
       ``uninitialised``, ``generation`` and ``scan_tag``.
   * - ``k = 0``
     - No time passes and no mixing takes place. The measurement is applied.
   * - abs(w dt) below ``theta_s``, including ``w = 0``
     - CT uses the series terms.
   * - Range below ``r_min``
     - ``1/r`` and the Jacobian use ``r_min``. The range innovation uses the
       unclamped r.

Every record takes the same number of cycles, whatever its case. The program
always runs completely, and the outcome of a case is set by selections and
by suppressed writes, not by a different path.

Initialisation
--------------

A track command writes all three models with ``x, y, vx, vy`` from INIT_X to
INIT_VY, turn rate and accelerations zero, diagonal covariances (INIT_POS_VAR
on x and y, INIT_VEL_VAR on vx and vy, INIT_TURN_VAR on w, INIT_ACC_VAR on ax
and ay, zero elsewhere), mode probabilities 1/3 (0x3EAAAAAB), and sets
``last_tag`` to INIT_TAG and the ``initialised`` flag. A release clears the
flag only.

Configuration
-------------

The transition matrix must have a positive entry in every column, so that
``c_j`` stays positive under the mode floor. The filter assumes that the
floors and thresholds are positive and that the noise densities and
variances are positive, as their reset values are.
