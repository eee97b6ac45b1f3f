import pytest

from answer_timer import (ANSWER_TIMEOUT, SLOT_CYCLES, AnswerTimer, answer_time_terms, longest_answer_cycles,
                          rtl_answer_timeout)


def run(timer, cycles, link_up=True, waiting=True, sent=True, answer_at=()):
    """Step the timer and return the cycles in which it gives up the read."""
    lost = []
    for cycle in range(cycles):
        if timer.step(link_up, waiting, sent, cycle in answer_at):
            lost.append(cycle)
    return lost


def test_slot_is_five_and_five_eighths_cycles():
    assert SLOT_CYCLES == pytest.approx(5.625)


def test_longest_answer_time():
    terms = answer_time_terms()
    assert terms["round trip within the training limit"] == pytest.approx(360.0)
    assert longest_answer_cycles() == pytest.approx(388.8375)


def test_limit_covers_the_longest_answer_time():
    assert ANSWER_TIMEOUT > longest_answer_cycles()


def test_rtl_takes_the_model_limit():
    assert rtl_answer_timeout() == ANSWER_TIMEOUT


def test_lost_answer_given_up_after_the_limit():
    timer = AnswerTimer()
    assert run(timer, 2 * ANSWER_TIMEOUT) == [ANSWER_TIMEOUT - 1, 2 * ANSWER_TIMEOUT - 1]


def test_unsent_read_is_never_given_up():
    timer = AnswerTimer()
    assert run(timer, 10 * ANSWER_TIMEOUT, sent=False) == []


def test_held_read_counts_from_its_slot():
    timer = AnswerTimer()
    assert run(timer, 700, sent=False) == []
    assert run(timer, ANSWER_TIMEOUT) == [ANSWER_TIMEOUT - 1]


def test_answer_restarts_the_count():
    timer = AnswerTimer()
    lost = run(timer, 2 * ANSWER_TIMEOUT, answer_at=(ANSWER_TIMEOUT - 2,))
    assert lost == [2 * ANSWER_TIMEOUT - 2]


def test_link_down_restarts_the_count():
    timer = AnswerTimer()
    assert run(timer, ANSWER_TIMEOUT - 1) == []
    assert run(timer, 50, link_up=False) == []
    assert run(timer, ANSWER_TIMEOUT) == [ANSWER_TIMEOUT - 1]


def test_no_read_outstanding_holds_the_count_at_zero():
    timer = AnswerTimer()
    assert run(timer, 2 * ANSWER_TIMEOUT, waiting=False) == []
    assert timer.wait == 0
