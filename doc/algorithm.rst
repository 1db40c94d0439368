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
computes them, except that steps 3 to 6 and the log-likelihood of step 7 run
model by model, CA and then CV alongside CT. The exact order of the roundings
is the program itself, and the reference model executes it bit for bit.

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

Bank a holds component a (x, y, vx, vy) of every model, and word 3m + j holds
item m of model j (CV 0, CT 1, CA 2): m = 0 the state, m = 1 the variance,
m = 2 the covariance with component a - 1 (mod 4) and, in banks 2 and 3, m = 3
the covariance with component a - 2. Lane a therefore owns its variance and
the covariances with its one or two western neighbours, which the ring can
pass east in one step. Item 4 is the covariance with the model's first extra
state (CT w, CA ax), and word 15 is CA's covariance with ay. The ten remaining
words hold the mode probabilities and the extra states with their block.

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
   * - 6, 7, 8
     - CV, CT, CA P_xvy
     - CV, CT, CA P_xy
     - CV, CT, CA P_yvx
     - CV, CT, CA P_vxvy
   * - 9, 10, 11
     - mu_ct, CT P_ww, CA ax
     - CA P_axay, CT w, CA ay
     - CV, CT, CA P_xvx
     - CV, CT, CA P_yvy
   * - 12
     - CA P_axax
     - CA P_ayay
     - mu_ca
     - mu_cv
   * - 13
     - CT P_xw
     - CT P_yw
     - CT P_vxw
     - CT P_vyw
   * - 14, 15
     - CA P_xax, P_xay
     - CA P_yax, P_yay
     - CA P_vxax, P_vxay
     - CA P_vyax, P_vyay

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
   * - Refinement of seeds
     - the seeds are good to about 9 bits. A reciprocal seed s of x takes one
       third-order step, ``e = 1 - x s``, ``s' = s + s (e + e^2)``, and an
       inverse-square-root seed y of x two Newton steps,
       ``y' = y + (y/2)(1 - x y^2)``. Either gives full FP32.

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
range rate is a NaN or an infinity (``bad_measurement``). An azimuth of
256 rad or more in magnitude is bad as well, because the CORDIC's wrap
returns a NaN from there on. A word for a track that is not initialised
takes the path of the section on special cases.

2. Mixing
~~~~~~~~~

The predicted mode probabilities and the mixing weights are:

.. code-block:: text

   c_j  = sum_i p_ij mu_i
   w_ij = p_ij mu_i / c_j

``1/c_j`` is a refined reciprocal seed, and ``ln c_j`` is
taken now for step 7. When ``k = 0`` the transition matrix is replaced by the
identity, so a second word in one scan does not mix again.

The four common components ``x, y, vx, vy`` and their 4x4 covariance block
are mixed in the usual way, for each destination model j:

.. code-block:: text

   m_j        = sum_i w_ij x_i                            (common components)
   P0_j[a,b]  = sum_i w_ij (P_i[a,b] + d_ij[a] d_ij[b])   d_ij = x_i - m_j

Because the weights of a destination sum to one, the spread term equals a
sum over the three pairs of models, which the program uses:

.. code-block:: text

   sum_i w_ij d_ij[a] d_ij[b] = sum_(i<k) w_ij w_kj (x_i[a] - x_k[a]) (x_i[b] - x_k[b])

The differences do not depend on j, so a lane needs only the three pairwise
differences of the lane that shares the covariance word.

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

- Series, below ``theta_s``. With ``u = theta^2`` and the terms
  ``a_k = (-1)^k / (2k + 1)!`` of ``sin(theta) / theta``, three polynomials
  in Horner form:

  .. code-block:: text

     S(u) = a_0 + a_1 u + ... + a_5 u^5             sin(theta) / theta
     R(u) = a_1 + a_2 u + ... + a_6 u^5             (S(u) - 1) / u
     C(u) = S(u / 4)^2 / 2                          (1 - cos theta) / theta^2

     A   = dt S(u)            B   = dt theta C(u)
     A_w = -dt^2 theta (R(u) + C(u))
     B_w = dt^2 (S(u) - C(u))
     s   = w A                c   = 1 - w B

  C(u) follows from the half-angle identity, so ``a_0`` to ``a_6`` are the
  only series literals.

- Closed form, at or above ``theta_s``. ``s`` and ``c`` come from the CORDIC
  rotation of ``theta - n twopi_hi - n twopi_lo``, where ``n`` is the
  nearest integer to ``w (dt / 2 pi)``, formed on the PEs with the rounding
  constant of the innovation's outer wrap (step 4), and the rotation wraps
  the rest to (-pi, pi]. Below 2^24 rad, ``s`` and ``c`` are within 4e-7 of
  the sine and cosine of the FP32 ``theta`` (``model/check_arith.py``), and
  because ``theta`` is itself rounded, within a further ``abs(theta) 2^-24``
  of those of ``w dt``. From 2^24 rad on, where FP32 steps of ``theta`` are 2
  rad or more, ``c = 1`` and ``s = 0`` are used. ``1/w`` is a reciprocal seed
  refined on the PEs, and ``A, B, A_w, B_w`` follow from the model section.

The switch point follows from two errors. The closed form loses accuracy as
theta falls, because ``1 - c`` and ``dt c - A`` cancel. At theta = 1 its
terms are still within 2 ulp of the exact values (worst is ``B_w``, then
``A_w``), while below 0.75 ``A_w`` is 7 ulp out and growing as 1/theta^2.
The series, cut after six terms, are short of the exact values by at most
0.01 ulp at theta = 1 (the first term left out is ``u^6/13!`` for A, and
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
   ir     = 1 / sqrt(max(x^2 + y^2, r_min^2))  (refined inverse-square-root seed)
   cx     = x ir,   sy = y ir
   rr     = vx cx + vy sy

The clamp is a SMALL test of ``x^2 + y^2`` against ``r_min^2`` (threshold 1
of the program): below it, ``ir`` is 1.0 exactly.

The Jacobian has non-zero columns only for ``x, y, vx, vy``:

.. code-block:: text

   H = [ cx               sy               0    0  ]
       [ -sy ir           cx ir            0    0  ]
       [ (vx - rr cx) ir  (vy - rr sy) ir  cx   sy ]

The innovation is

.. code-block:: text

   nu = ( r_m - r,  wrap(wrap(az_m) - az),  rr_m - rr )

where ``wrap`` maps an angle to (-pi, pi]. The measured azimuth is wrapped
first by the CORDIC, because the port allows any value. The core has no
register to keep it through a record, so this wrap is repeated at the start
of every model's update. The difference then lies in (-2 pi, 2 pi), and the
outer wrap is done on the PEs to save CORDIC operations (one may start only
every 40 cycles):

.. code-block:: text

   n   = (dz / (2 pi) + 1.5 * 2^23) - 1.5 * 2^23     (nearest integer, -1, 0 or 1)
   nu1 = (dz - n * twopi_hi) - n * twopi_lo

with ``twopi_hi`` the FP32 value nearest 2 pi and ``twopi_lo`` the FP32 value
nearest the remainder. An update therefore takes seven CORDIC operations: a
wrap of ``az_m`` and a vectoring per model, and the rotation for CT.

5. Innovation covariance and factors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``PH = P H^T`` (n x 3, n = 4, 5 or 6), ``S = H PH + R`` is 3x3. S is
factorised as ``L D L^T`` with unit lower L. The program takes the pivots
from the leading minors of S, so that the three reciprocals are independent:

.. code-block:: text

   D2  = S00 S11 - S01^2              det = det S (cofactors of the first row)
   p0  = S00                          i0 = 1/p0
   p1  = D2 i0                        i1 = p0 (1/D2)
   p2  = det (1/D2)                   i2 = D2 (1/det)
   l10 = S01 i0                       l20 = S02 i0
   e12 = S12 - l20 S01                l21 = e12 i1

Each pivot is tested as ``p > p_min``. The comparison is false for a NaN, so
a NaN anywhere in S fails it. Reciprocals are seeds refined on the PEs. Then

.. code-block:: text

   y   = L^-1 nu                 (forward substitution)
   d2  = y0^2 i0 + y1^2 i1 + y2^2 i2
   lds = ln det                  (log det S = ln p0 + ln p1 + ln p2)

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

The mixing unit normalises by log-sum-exp and applies the floor. With
``g = ln(sum_j exp(a_j - m))``, ``max(exp(a_j - m - g), mu_floor)`` equals
``max(e_j, mu_floor s) / s``, and the program uses that form:

.. code-block:: text

   a_j  = ln c_j + L_j
   m    = max_j a_j
   e_j  = exp(a_j - m)           s = sum_j e_j
   f_j  = max(e_j, mu_floor s)
   mu_j = f_j / sum_k f_k

The last division is a reciprocal seed refined on the PEs. When all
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
   * - NaN or infinity in range, azimuth or range rate, or an azimuth of
       256 rad or more in magnitude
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
   * - abs(w dt) of 2^24 rad or more
     - CT uses ``c = 1`` and ``s = 0`` in the closed form.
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
``c_j`` stays positive under the mode floor. The filter assumes that
MODE_FLOOR, PIVOT_MIN and the gates are positive (LIKELIHOOD_FLOOR is a
log-likelihood and may be negative) and that the noise densities and
variances are positive, as their reset values are.
