# Hold at the SRAM write-data pins after the first reroute

In runs 3, 5 and 7 of `runs/recoup-full` the same 18 hold buffers in front of
four SRAM write-data pins failed hold after the first reroute, although the
passes had predicted them inside the 10 ps hold guard. This record finds the
cause, reproduces it in one OpenROAD session on the start, and checks the
engine change of commit 8790d54 against the data of a full run. No full-size
run of recoup was made with the change.

## The run the figures come from

Diagnosis run 9 ran recoup with the tool of commit 27ef4ff on the frozen
full-size FFT start (`6_final.odb`, SHA-256 60cc5aa5..., the database of
runs 7 and 8), with the default settings and `threads 8`. It made three
passes and two reroutes in 6,537 s and wrote settle round 1 on reroute 1.
Its null run and judge were not run. After the first reroute the same
picture as in runs 3, 5 and 7 came back, in both modes at the fast corner:

| SRAM pin | hold buffers in front | hold predicted by pass 2 (ps) | hold after reroute 0 (ps) |
|---|---|---|---|
| stage 1 `wd_in[3]` | 4 | 12.00 | -2.59 |
| stage 1 `wd_in[15]` | 4 | 11.25 | -2.95 |
| stage 1 `wd_in[17]` | 5 | 12.30 | -15.42 |
| stage 2 `wd_in[33]` | 5 | 13.94 | -25.80 |
| stage 2 `wd_in[18]` | 3 | 10.68 | +0.36 |

Settle round 0 restored all 21 buffers, and with them came the second
reroute. The check pass before pass 2 read the same figures, and pass 1 had
predicted them within 3 ps on the pessimistic side, so the engine agreed
with its timer and the error came from the reroute.

## Cause

The check pass and the engine time a removal on the two extracted trees
joined at the buffer's pins. Replay destroys the merged net and routes its
pins afresh. The SRAM's `wd_in` hold constraint is a flat 50 ps (the same
table at 9 and 227 ps of either slew, in the one fakeram Liberty file that
every corner reads), and the flop that feeds each pin sits next to it, so
the stock hold repair built chains of four or five BUFx2. The legalizer put
them 4 to 6 um from the flop and its inverter (between cell origins). For
`wd_in[33]` of stage 2 the chain runs from the flop's QN through
`hold17786` and `hold17787` to the inverter `_47454_`, then through
`hold17788`, `hold17036` and `hold17037` to the pin. With all five removed
the joined trees still run out to every buffer's place, while the router
joins the remaining pins directly.

Over the whole block the 2,177 nets that pass 2's list merged carried
2,640.8 fF of wire on the joined trees and 2,088.3 fF after reroute 0. 122
of them lost more than 1 fF and 10 gained more than 1 fF. The SRAM pins
are where the loss met a short hold path.

## Reproduction

`merged_net_hold.tcl` loads run 9's start with its extraction in one
OpenROAD session at the fast corner in mode func, applies seven changes of
pass 2's list (the five removals and the swaps of `_47454_` and `_81598_`),
and times `wd_in[33]` three ways: on the joined trees as the check pass
does, with the two merged nets taken from reroute 0's extraction and every
other net as at the start, and with the two nets given no wire. The change
list `chain.txt` was:

    # recoup change list 1
    # start fft_top 60cc5aa51a56552c0c280ac10a8c20acc62fece9f1bbd586c2165f989772e137
    swap _47454_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_R
    swap _81598_ AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_R
    remove hold17787 BUFx2_ASAP7_75t_R
    remove hold17036 BUFx2_ASAP7_75t_R
    remove hold17788 BUFx2_ASAP7_75t_R
    remove hold17786 BUFx2_ASAP7_75t_R
    remove hold17037 BUFx2_ASAP7_75t_R

    RUN=build/diag/run9 REROUTE=build/diag/run9/reroute/0 CHANGES=chain.txt CORNER=BC \
      MODE=func PIN='u_core.g_stage\[2\].u_stage.u_delay.g_sram.g_narrow.u_ram/wd_in[33]' \
      OUT=scratch openroad -no_init -exit runs/sram-hold/merged_net_hold.tcl

    start                          hold slack   47.629 ps
    joined trees                   hold slack   13.975 ps
    merged nets from the reroute   hold slack  -25.788 ps
    merged nets without wire       hold slack  -29.236 ps

| two merged nets | QN load (fF) | clock to QN (ps) | inverter load (fF) | inverter (ps) | wire (ps) | hold (ps) |
|---|---|---|---|---|---|---|
| joined trees (check pass) | 5.753 | 48.918 | 9.517 | 35.805 | 7.752 | 13.975 |
| as reroute 0 extracted them | 0.831 | 33.881 | 5.964 | 18.243 | 0.589 | -25.788 |
| no wire | 0.514 | 32.530 | 5.427 | 16.733 | 0 | -29.236 |

The 39.76 ps are 15.04 ps at the flop, 17.56 ps at the inverter and 7.16 ps
of wire. Run 9 read -25.801 ps with the whole block rerouted, so the two
nets account for all but 0.013 ps. The SRAM's capture edge (179.875 ps
after uncertainty and reconvergence credit) and its 50 ps hold time were the
same in all three timings, so neither the clock nor the SRAM's tables took
part.

## Fix

The engine now times the early side of every merged net with no wire: zero
wire delay to every load, and the driver's early delay at the load of the
pins alone. It does so for its own removals and, at the start of every
later pass, for the nets the check pass timed joined, and it measures the
hold prediction error against that figure. The late side keeps the joined
trees. The specification gives the rule under "Timing model" and "Passes".

The engine's `predict` subcommand replayed pass 2's list of run 9, and the
hold rows of all four scenes (42,192) were compared with the timing after
reroute 0:

| engine | replayed on | rows over 10 ps optimistic | worst optimistic (ps) | predicted to meet, failing after reroute | rows over 10 ps pessimistic |
|---|---|---|---|---|---|
| adca0db, joined trees | start | 475 | 146.6 | 8 | 37 |
| 8790d54, no early wire | start | 192 | 30.5 | 0 | 1,400 |
| adca0db, joined trees | check pass of pass 2 | 375 | 174.0 | 8 | 6 |
| 8790d54, no early wire | check pass of pass 2 | 48 | 28.1 | 0 | 1,546 |

Replayed on the start, the new engine puts the four pins at -1.57, -2.45,
-13.48 and -22.48 ps (`wd_in[3]`, `[15]`, `[17]`, `[33]`), within 0.5 to
3.3 ps of the rerouted figures, where the joined trees read 6.05 to
10.56 ps. The rest is optimistic because the early delays are looked up at
the late slew, which stays that of the joined trees.

Pass 0 on run 9's start, with both engines:

| | adca0db | 8790d54 |
|---|---|---|
| moves accepted | 41,271 | 41,210 |
| removals | 3,326 | 3,261 |
| leakage saved, engine's ranking figure | 107,691.0 nW | 107,703.5 nW |
| of the 21 buffers above, removed in pass 0 | 17 | 13 |
| hold predicted at the five pins | 10.56 to 18.55 ps | 10.97 to 21.31 ps |

The new engine drops 66 removals (54 hold buffers, 12 repair and port
buffers) and adds 5, and its ranking figure saves as much. One scene
session (func, fast corner, 221 s on two threads, 2.8 GB) then timed the new
pass 0 list as a check pass. Pass 1 of the new engine, given that one
scene, read the hold prediction part as 4.95 ps, against 3.95 ps for run 9's
own pass 0 and check pass at the same scene. At the five pins it put hold
within 0.15 ps of pass 0's prediction, where the joined trees read 2.5 to
13.2 ps more.

## Not run or not checked

- recoup on the full-size FFT with the change. The run that shows the fix is
  `make fft-recoup` on the frozen start at commit 8790d54 or later: its
  first reroute must leave no hold failure at an SRAM pin, and its record
  must give settling's restores by reason and the time of each stage beside
  run 7's.
- The other three scenes of the check pass, and passes 1 and 2 beyond that
  one scene. The new engine's pass 1 and pass 2 on run 9's own pass outputs
  read hold prediction parts of 32.1 and 34.8 ps, because those passes were
  predicted on the joined trees, so a run must not be continued across this
  change.
- A reroute of a single removal. The reproduction takes the merged nets from
  reroute 0, which rerouted the whole list.
- `tests/tcl`, the reduced end-to-end run and the judge. No Tcl file changed.
